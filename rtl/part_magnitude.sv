// Magnitude estimate max + min / 2 in three register stages.
module part_magnitude (
  input  logic               clk,
  input  logic signed [21:0] sum_real,
  input  logic signed [21:0] sum_imag,
  output logic [20:0]        magnitude
);

  logic [21:0] negated_real;
  logic [21:0] negated_imag;
  logic [20:0] absolute_real;
  logic [20:0] absolute_imag;
  logic [20:0] larger;
  logic [19:0] smaller_half;

  // ABSOLUTE VALUES
  // A sum never reaches -2^21, so both fit 21 bits.
  assign negated_real = -sum_real;
  assign negated_imag = -sum_imag;

  always_ff @(posedge clk) begin
    if (sum_real[21]) begin
      absolute_real <= negated_real[20:0];
    end else begin
      absolute_real <= sum_real[20:0];
    end
    if (sum_imag[21]) begin
      absolute_imag <= negated_imag[20:0];
    end else begin
      absolute_imag <= sum_imag[20:0];
    end
  end

  // ORDER
  always_ff @(posedge clk) begin
    if (absolute_real >= absolute_imag) begin
      larger <= absolute_real;
      smaller_half <= absolute_imag[20:1];
    end else begin
      larger <= absolute_imag;
      smaller_half <= absolute_real[20:1];
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    magnitude <= larger + {1'b0, smaller_half};
  end

endmodule
