// Refinement scheduler: window requests, next-window arithmetic and candidate stream.
module top_schedule (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                take,            // a start was taken, settings are valid
  input  caf_pkg::search_t    settings,
  input  logic                list_valid,
  input  logic [44:0]         list_data,
  output logic                request_load,
  output logic [63:0]         request_data,
  output logic [7:0]          cfg_lag_start,
  output logic [7:0]          cfg_lag_stride,
  output logic [15:0]         cfg_mask,
  output logic                m_axis_tvalid,
  output logic [63:0]         m_axis_tdata,
  output logic                m_axis_tlast,
  input  logic                m_axis_tready,
  output logic                busy,
  output logic                done,
  output logic signed [23:0]  done_bulk
);

  localparam int LANES = caf_pkg::LANES;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WINDOW,
    NEXT,
    OUTPUT
  } state_t;

  state_t state;

  // WINDOW REGISTERS
  logic signed [23:0] bulk;
  logic [15:0]        mask;
  logic [7:0]         lag_start;
  logic [7:0]         lag_stride;
  logic [3:0]         level;

  assign request_load = (state == ISSUE);
  assign request_data = {bulk, mask, lag_start, lag_stride, level, 4'd0};
  assign cfg_lag_start = lag_start;
  assign cfg_lag_stride = lag_stride;
  assign cfg_mask = mask;
  assign done_bulk = bulk;

  // LIST LANDING
  // The link from the last partition ends in flops with no logic in front.
  logic        land_valid;
  logic [44:0] land_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= list_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_data <= list_data;
  end

  // LIST REGISTERS
  // One shift register takes the eight beats in and later shifts them out to
  // m_axis, so entry 0 is the best entry and then the head of the stream.
  // The clock gate opens on registered terms only: while a window's list
  // lands, and while the stream is valid. m_axis_tready arrives half a cycle
  // late and selects the shift at the registers' inputs, because the gate's
  // latch takes its clock well ahead of the registers (its enable missed
  // setup by 0.56 ns at the slow corner with tready in it).
  logic                 list_shift;
  logic                 list_clock_on;
  logic                 list_clk;
  caf_pkg::entry_t      list [8];
  logic                 handshake;

  assign handshake = m_axis_tvalid & m_axis_tready;
  assign list_shift = ((state == WINDOW) & land_valid) | handshake;
  assign list_clock_on = ((state == WINDOW) & land_valid) | m_axis_tvalid;

  caf_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (list_clock_on),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (list_shift) begin
      for (int i = 0; i < 7; i++) begin
        list[i] <= list[i+1];
      end
      list[7] <= land_data;
    end
  end

  // CANDIDATE STREAM
  logic [2:0] beat;

  assign m_axis_tdata = list[0].valid ? {1'b1, 3'd0, list[0].subband, list[0].lag, 16'd0, list[0].power} : 64'd0;
  assign m_axis_tlast = (beat == 3'd7);

  // NEXT WINDOW
  // One add per cycle, in steps 0 to 5.
  logic [2:0]         step;
  logic [15:0]        mask_next;
  logic [7:0]         stride_next;
  logic [11:0]        span_first;
  logic [11:0]        largest_first;
  logic [11:0]        span;
  logic signed [12:0] limit;
  logic signed [12:0] centre;
  logic [11:0]        centre_offset;
  logic [7:0]         start_next;
  logic signed [12:0] delta;
  logic [7:0]         stride_half;

  assign stride_half = lag_stride >> 1;

  always_ff @(posedge clk) begin
    case (step)
      3'd0: begin
        stride_next <= (stride_half < 8'(LANES)) ? 8'(LANES) : stride_half;
        span_first <= {settings.lag_stride, 4'd0} - 12'(settings.lag_stride);
      end
      3'd1: begin
        span <= ({stride_next, 4'd0} | 12'(LANES - 1)) - 12'(stride_next);
        centre_offset <= ({1'b0, stride_next, 3'd0} - 12'(stride_next)) + 12'(LANES >> 1);
        largest_first <= 12'(settings.lag_start) + span_first + 12'(LANES - 1);
      end
      3'd2: begin
        limit <= $signed({1'b0, largest_first}) - $signed({1'b0, span});
        centre <= $signed({5'd0, list[0].lag}) - $signed({1'b0, centre_offset});
      end
      3'd3: begin
        if (centre < 13'sd0) begin
          start_next <= 8'd0;
        end else if (centre > limit) begin
          start_next <= limit[7:0];
        end else begin
          start_next <= centre[7:0];
        end
      end
      3'd4: begin
        delta <= centre - $signed({5'd0, start_next});
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE
  logic [2:0] landed;
  logic       last_level;

  assign last_level = (level == settings.levels - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bulk <= 24'sd0;
      mask <= 16'd0;
      lag_start <= 8'd0;
      lag_stride <= 8'd0;
      level <= 4'd0;
      landed <= 3'd0;
      mask_next <= 16'd0;
      step <= 3'd0;
      beat <= 3'd0;
      m_axis_tvalid <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= ISSUE;
            busy <= 1'b1;
            bulk <= settings.bulk_delay;
            mask <= settings.mask;
            lag_start <= settings.lag_start;
            lag_stride <= settings.lag_stride;
            level <= 4'd0;
          end
        end
        ISSUE: begin
          state <= WINDOW;
          landed <= 3'd0;
          mask_next <= 16'd0;
        end
        WINDOW: begin
          if (land_valid) begin
            landed <= landed + 3'd1;
            if (land_data[44]) begin
              mask_next[land_data[43:40]] <= 1'b1;
            end
            if (landed == 3'd7) begin
              step <= 3'd0;
              beat <= 3'd0;
              if (last_level) begin
                state <= OUTPUT;
                m_axis_tvalid <= 1'b1;
              end else begin
                state <= NEXT;
              end
            end
          end
        end
        NEXT: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            state <= ISSUE;
            bulk <= bulk + (24'(delta) <<< 4);
            mask <= mask_next;
            lag_start <= start_next;
            lag_stride <= stride_next;
            level <= level + 4'd1;
          end
        end
        OUTPUT: begin
          if (handshake) begin
            beat <= beat + 3'd1;
            if (beat == 3'd7) begin
              state <= IDLE;
              m_axis_tvalid <= 1'b0;
              busy <= 1'b0;
              done <= 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
