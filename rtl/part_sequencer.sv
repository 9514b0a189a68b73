// Correlation pass sequencer: cluster schedule, memory reads and lane steps.
module part_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // segment end
  input  logic       trigger,
  input  logic [7:0] segment_origin,    // history index of sample 0
  input  logic       bank,
  input  logic       first,
  input  logic       last,
  input  logic [7:0] lag_start,
  input  logic [7:0] lag_stride,
  input  logic [3:0] mask,

  output logic       run,

  // A buffer read
  output logic       a_read,
  output logic [7:0] a_address,

  // history read
  output logic [1:0] history_kind,
  output logic [7:0] history_address,
  output logic       history_swap,

  // lane steps
  output logic       select_valid,
  output logic [1:0] select_offset,
  output logic       accumulate_first,

  // finished cluster
  output logic       cluster_done,
  output logic [5:0] cluster_index,     // {s, i}
  output logic [7:0] cluster_lag,
  output logic       cluster_first,
  output logic       cluster_last,
  output logic       cluster_enabled,
  output logic       cluster_final
);

  localparam logic [1:0] KIND_ADVANCE = 2'd1;
  localparam logic [1:0] KIND_PRELOAD0 = 2'd2;
  localparam logic [1:0] KIND_PRELOAD1 = 2'd3;

  // The preamble is the tail end of an empty cluster: it drains the A write
  // buffer and loads the first cluster's words.
  localparam logic [5:0] PREAMBLE_CYCLE = 6'd26;
  localparam logic [5:0] LAST_CYCLE = 6'd33;

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    CLUSTER,
    TAIL
  } state_t;

  state_t      state;
  logic [5:0]  cycle;
  logic [5:0]  cluster;          // {s, i}
  logic [7:0]  cluster_base;     // first lag of the cluster
  logic [1:0]  phase;            // sample offset of the step window
  logic [5:0]  word;             // next history word of the cluster

  logic [5:0]  next_cluster;
  logic        next_exists;
  logic [7:0]  next_base;
  logic [7:0]  next_start;       // first window sample of the next cluster

  logic        pass_bank;
  logic        pass_first;
  logic        pass_last;
  logic [3:0]  pass_mask;
  logic [7:0]  pass_lag_start;
  logic [7:0]  pass_lag_stride;
  logic [7:0]  window_origin;    // segment origin less three lanes

  logic [5:0]  done_cluster;
  logic [7:0]  done_base;
  logic        done_final;

  logic        step;
  logic        in_cluster;
  logic        end_of_cluster;
  logic        advance;
  logic        preload;

  logic [5:1]  token_valid;
  logic [4:1]  token_first;
  logic [5:1]  token_last;
  logic [2:1][1:0] token_offset;

  assign run = state != IDLE;
  assign in_cluster = state == CLUSTER;
  assign end_of_cluster = cycle == LAST_CYCLE;
  assign step = in_cluster && !cycle[5];
  assign advance = in_cluster && (cycle <= 6'd29) && (phase == 2'd2);
  assign preload = ((state == PREAMBLE) || in_cluster) && next_exists;

  // A BUFFER READ
  assign a_read = step;
  assign a_address = {pass_bank, cluster[5:4], cycle[4:0]};

  // HISTORY READ
  always_comb begin
    history_kind = 2'd0;
    history_address = {cluster[5:4], word};
    if (advance) begin
      history_kind = KIND_ADVANCE;
    end else if (preload && (cycle == 6'd30)) begin
      history_kind = KIND_PRELOAD0;
      history_address = {next_cluster[5:4], next_start[7:2]};
    end else if (preload && (cycle == 6'd31)) begin
      history_kind = KIND_PRELOAD1;
      history_address = {next_cluster[5:4], next_start[7:2] + 6'd1};
    end else if (preload && end_of_cluster && (next_start[1:0] == 2'd3)) begin
      history_kind = KIND_ADVANCE;
      history_address = {next_cluster[5:4], next_start[7:2] + 6'd2};
    end
  end

  assign history_swap = in_cluster && (cycle == 6'd1);

  // SCHEDULE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle <= 6'd0;
      cluster <= 6'd0;
      phase <= 2'd0;
      word <= 6'd0;
      next_cluster <= 6'd0;
      next_exists <= 1'b0;
      pass_bank <= 1'b0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
      pass_mask <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (trigger) begin
            state <= PREAMBLE;
            cycle <= PREAMBLE_CYCLE;
            next_cluster <= 6'd0;
            next_exists <= 1'b1;
            pass_bank <= bank;
            pass_first <= first;
            pass_last <= last;
            pass_mask <= mask;
          end
        end
        PREAMBLE,
        CLUSTER: begin
          cycle <= cycle + 6'd1;
          phase <= phase + 2'd1;
          if (advance) begin
            word <= word + 6'd1;
          end
          if (in_cluster && (cycle == 6'd0)) begin
            next_cluster <= next_cluster + 6'd1;
            next_exists <= next_cluster != 6'd63;
          end
          if (end_of_cluster) begin
            cycle <= 6'd0;
            if (next_exists) begin
              state <= CLUSTER;
              cluster <= next_cluster;
              phase <= next_start[1:0];
              word <= next_start[7:2] + 6'd2 + {5'd0, next_start[1:0] == 2'd3};
            end else begin
              state <= TAIL;
            end
          end
        end
        TAIL: begin
          cycle <= cycle + 6'd1;
          if (cycle == 6'd2) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LAG AND WINDOW OF THE NEXT CLUSTER
  always_ff @(posedge clk) begin
    if ((state == IDLE) && trigger) begin
      pass_lag_start <= lag_start;
      pass_lag_stride <= lag_stride;
      window_origin <= segment_origin - 8'd3;
      next_base <= lag_start;
    end
    if (in_cluster && (cycle == 6'd0)) begin
      if (next_cluster[3:0] == 4'd15) begin
        next_base <= pass_lag_start;
      end else begin
        next_base <= next_base + pass_lag_stride;
      end
    end
    if (end_of_cluster && next_exists) begin
      cluster_base <= next_base;
    end
    next_start <= window_origin - next_base;
  end

  // FINISHED CLUSTER
  // The accumulators settle two cycles into the following cluster, so the
  // cluster's own fields are kept until then.
  always_ff @(posedge clk) begin
    if (in_cluster && end_of_cluster) begin
      done_cluster <= cluster;
      done_base <= cluster_base;
      done_final <= cluster == 6'd63;
    end
  end

  assign cluster_done = token_valid[5] && token_last[5];
  assign cluster_index = done_cluster;
  assign cluster_lag = done_base;
  assign cluster_first = pass_first;
  assign cluster_last = pass_last;
  assign cluster_enabled = pass_mask[done_cluster[5:4]];
  assign cluster_final = done_final;

  // STEP TOKENS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_first <= '0;
      token_last <= '0;
    end else begin
      token_valid <= {token_valid[4:1], step};
      token_first <= {token_first[3:1], step && (cycle == 6'd0)};
      token_last <= {token_last[4:1], step && (cycle == 6'd31)};
    end
  end

  always_ff @(posedge clk) begin
    token_offset[1] <= phase;
    token_offset[2] <= token_offset[1];
  end

  assign select_valid = token_valid[2];
  assign select_offset = token_offset[2];
  assign accumulate_first = token_first[4];

endmodule
