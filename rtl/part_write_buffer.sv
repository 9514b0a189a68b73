// Four-entry write buffer in front of a single-port memory.
module part_write_buffer #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,           // only while ready
  output logic             ready,
  output logic [WIDTH-1:0] head
);

  logic [3:0][WIDTH-1:0] slot;
  logic [1:0]            write_index;
  logic [1:0]            read_index;
  logic [2:0]            count;
  logic                  accept;

  assign accept = push && (count != 3'd4);
  assign ready = count != 3'd0;
  assign head = slot[read_index];

  // STORAGE
  always_ff @(posedge clk) begin
    if (accept) begin
      slot[write_index] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (accept) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      if (accept && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !accept) begin
        count <= count - 3'd1;
      end
    end
  end

endmodule
