// Power cells: magnitude of every lane sum, accumulated per dwell.
module part_power #(
  parameter int LANES = caf_pkg::LANES
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    part_id,

  // finished cluster
  input  logic                          cluster_done,
  input  logic [5:0]                    cluster_index,
  input  logic [7:0]                    cluster_lag,
  input  logic                          cluster_first,
  input  logic                          cluster_last,
  input  logic                          cluster_enabled,
  input  logic                          cluster_final,
  input  logic [LANES-1:0][21:0]        sum_real,
  input  logic [LANES-1:0][21:0]        sum_imag,

  // sorter entries, held for two cycles
  output logic                          insert,
  output logic                          restart,      // first cell of a last dwell
  output logic                          list_final,   // last cell of a last dwell
  output caf_pkg::entry_t               entry
);

  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);

  // Cells leave the hold bank three cycles apart, which keeps the read of one
  // cell off the write of another in the four-cycle read-modify-write.
  localparam logic [1:0] LAST_PHASE = 2'd2;

  logic [LANES-1:0][21:0] hold_real;
  logic [LANES-1:0][21:0] hold_imag;
  logic [5:0]             hold_cluster;
  logic [7:0]             hold_lag;
  logic                   hold_first;
  logic                   hold_last;
  logic                   hold_enabled;
  logic                   hold_final;

  logic                   busy;
  logic [1:0]             lane;
  logic [1:0]             phase;
  logic                   cell_start;

  logic [4:0]             cell_valid;     // stages 1 to 5
  logic [4:0][7:0]        cell_address;
  logic [4:0][7:0]        cell_lag;
  logic [4:0]             cell_first;
  logic [4:0]             cell_sorted;
  logic [4:0]             cell_restart;
  logic [4:0]             cell_final;

  logic [20:0]            magnitude;
  logic                   enable_q;
  logic                   write_q;
  logic [7:0]             address_q;
  logic [31:0]            data_q;
  logic [31:0]            read_data;
  logic [31:0]            stored;
  logic [31:0]            previous;
  logic [16:0]            total_low;      // with its carry
  logic [15:0]            previous_high;
  logic [4:0]             magnitude_high;
  logic [16:0]            total_high;     // with its carry

  logic [7:0]             entry_lag;
  logic [1:0]             entry_subband;

  // HOLD BANK
  assign cell_start = busy && (phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lane <= 2'd0;
      phase <= 2'd0;
    end else if (cluster_done) begin
      busy <= 1'b1;
      lane <= 2'd0;
      phase <= 2'd0;
    end else if (busy) begin
      if (phase == LAST_PHASE) begin
        phase <= 2'd0;
        lane <= lane + 2'd1;
        busy <= lane != LAST_LANE;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cluster_done) begin
      hold_real <= sum_real;
      hold_imag <= sum_imag;
      hold_cluster <= cluster_index;
      hold_lag <= cluster_lag;
      hold_first <= cluster_first;
      hold_last <= cluster_last;
      hold_enabled <= cluster_enabled;
      hold_final <= cluster_final;
    end else if (busy && (phase == LAST_PHASE)) begin
      for (int k = 0; k < LANES - 1; k++) begin
        hold_real[k] <= hold_real[k + 1];
        hold_imag[k] <= hold_imag[k + 1];
      end
    end
  end

  // CELL STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= '0;
    end else begin
      cell_valid <= {cell_valid[3:0], cell_start};
    end
  end

  always_ff @(posedge clk) begin
    cell_address[0] <= {hold_cluster, lane};
    cell_lag[0] <= hold_lag + {6'd0, lane};
    cell_first[0] <= hold_first;
    cell_sorted[0] <= hold_last && hold_enabled;
    cell_restart[0] <= hold_last && (hold_cluster == 6'd0) && (lane == 2'd0);
    cell_final[0] <= hold_last && hold_final && (lane == LAST_LANE);
    for (int k = 1; k < 4; k++) begin
      cell_address[k] <= cell_address[k - 1];
      cell_lag[k] <= cell_lag[k - 1];
      cell_first[k] <= cell_first[k - 1];
      cell_sorted[k] <= cell_sorted[k - 1];
      cell_restart[k] <= cell_restart[k - 1];
      cell_final[k] <= cell_final[k - 1];
    end
    // The last stage holds its entry for the sorter's compare and update.
    if (cell_valid[3]) begin
      cell_address[4] <= cell_address[3];
      cell_lag[4] <= cell_lag[3];
      cell_first[4] <= cell_first[3];
      cell_sorted[4] <= cell_sorted[3];
      cell_restart[4] <= cell_restart[3];
      cell_final[4] <= cell_final[3];
    end
  end

  // MAGNITUDE
  part_magnitude u_magnitude (
    .clk       (clk),
    .sum_real  (hold_real[0]),
    .sum_imag  (hold_imag[0]),
    .magnitude (magnitude)
  );

  // CELL MEMORY
  // A cell is read as it leaves the hold bank and written back four cycles
  // later. The first dwell skips the read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= (cell_start && !hold_first) || cell_valid[3];
      write_q <= cell_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (cell_valid[3]) begin
      address_q <= cell_address[3];
    end else if (cell_start) begin
      address_q <= {hold_cluster, lane};
    end
  end

  caf_sram_256x32 u_memory (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (data_q),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    stored <= read_data;
  end

  // SATURATING ADD
  // The add is split at bit 16 across the two stages before the write. The
  // clamp is unreachable within the specification's dwell limit but is
  // required for saturating cells.
  assign previous = cell_first[2] ? 32'd0 : stored;

  always_ff @(posedge clk) begin
    total_low <= {1'b0, previous[15:0]} + {1'b0, magnitude[15:0]};
    previous_high <= previous[31:16];
    magnitude_high <= magnitude[20:16];
  end

  assign total_high = {1'b0, previous_high} + {12'd0, magnitude_high} + {16'd0, total_low[16]};

  always_ff @(posedge clk) begin
    if (cell_valid[3]) begin
      if (total_high[16]) begin
        data_q <= 32'hFFFF_FFFF;
      end else begin
        data_q <= {total_high[15:0], total_low[15:0]};
      end
    end
  end

  // SORTER ENTRY
  assign entry_lag = cell_lag[4];
  assign entry_subband = cell_address[4][7:6];
  assign entry.valid = 1'b1;
  assign entry.subband = {entry_subband, part_id};
  assign entry.lag = entry_lag;
  assign entry.power = data_q;
  assign insert = cell_valid[4] && cell_sorted[4];
  assign restart = cell_valid[4] && cell_restart[4];
  assign list_final = cell_valid[4] && cell_final[4];

endmodule
