// Shared sizes and field layouts of Emmental-CAF.
package caf_pkg;

  // PARTITION SIZE
  localparam int LANES = 3;                  // correlation lanes per partition
  localparam int CLUSTERS = 16;              // lag clusters per subband
  localparam int GRID_LAGS = CLUSTERS * LANES;
  localparam int MAX_LAG = 192;              // history depth left after one segment

  // TIME BASE
  localparam int BRANCHES = 16;              // pairs per filter-bank frame
  localparam int SEGMENT_SAMPLES = 32;       // subband samples per segment
  localparam int LOCAL_SUBBANDS = 4;         // subbands per partition
  localparam int PARTITIONS = 4;

  // SCAN
  localparam int PART_CHAINS = 2;
  localparam int TOP_CLK_CHAINS = 2;
  localparam int TOP_HCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTITIONS * PART_CHAINS + TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

  // CANDIDATE ENTRY
  localparam int ENTRY_BITS = 45;            // {valid, subband[3:0], lag[7:0], power[31:0]}

  typedef struct packed {
    logic        valid;
    logic [3:0]  subband;
    logic [7:0]  lag;
    logic [31:0] power;
  } entry_t;

  // SEARCH PARAMETERS
  typedef struct packed {
    logic signed [23:0] bulk_delay;
    logic [15:0]        mask;
    logic [7:0]         lag_start;
    logic [7:0]         lag_stride;
    logic [10:0]        dwell;
    logic [3:0]         warmup;
    logic [3:0]         levels;
    logic [3:0]         requant_shift;
  } search_t;

  // Entry a ranks above entry b: higher power, then lower subband, then lower lag.
  function automatic logic ranks_above(input entry_t a, input entry_t b);
    if (a.valid != b.valid) begin
      ranks_above = a.valid;
    end else if (a.power != b.power) begin
      ranks_above = a.power > b.power;
    end else if (a.subband != b.subband) begin
      ranks_above = a.subband < b.subband;
    end else begin
      ranks_above = a.lag < b.lag;
    end
  endfunction

endpackage
