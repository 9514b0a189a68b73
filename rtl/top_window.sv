// Window controller: counts the frames of a window and marks its segments.
module top_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic        pair_tuser,
  input  logic [3:0]  pair_branch,
  input  logic        arm,             // a request was loaded
  input  logic        request_taken,   // req_valid and req_ready
  input  logic [3:0]  warmup,
  input  logic [10:0] dwell,
  output logic [4:0]  tag_index,       // marks of the last completed frame
  output logic        tag_bank,
  output logic        tag_acc,
  output logic        tag_first,
  output logic        tag_last
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    WAIT_START,
    RUN
  } state_t;

  state_t      state;
  logic        taken;
  logic [15:0] frame;          // frame n of the window
  logic [10:0] last_segment;
  logic [10:0] segment;
  logic        frame_done;
  logic        window_end;

  assign segment = frame[15:5];
  assign frame_done = pair_valid & (pair_branch == 4'd15);
  assign window_end = (segment == last_segment) & (frame[4:0] == 5'd31);

  // The handshake is registered once more, so that a pair taken on the same
  // edge as the request does not count as after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= request_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      last_segment <= 11'(warmup) + dwell - 11'd1;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame <= 16'd0;
    end else if (arm) begin
      state <= ARMED;
    end else begin
      case (state)
        IDLE: begin
          state <= IDLE;
        end
        ARMED: begin
          if (taken) begin
            state <= WAIT_START;
          end
        end
        WAIT_START: begin
          if (pair_valid & pair_tuser) begin
            state <= RUN;
            frame <= 16'd0;
          end
        end
        RUN: begin
          if (pair_valid & pair_tuser) begin
            frame <= 16'd0;
          end else if (frame_done) begin
            if (window_end) begin
              state <= IDLE;
            end
            frame <= frame + 16'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FRAME MARKS
  // Taken when the frame completes, and held until the dealer has sent it,
  // which is well before the next frame completes 80 cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_index <= 5'd0;
      tag_bank <= 1'b0;
      tag_acc <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
    end else if (frame_done) begin
      if (state == RUN) begin
        tag_index <= frame[4:0];
        tag_bank <= frame[5];
        tag_acc <= segment >= 11'(warmup);
        tag_first <= segment == 11'(warmup);
        tag_last <= segment == last_segment;
      end else begin
        tag_index <= 5'd0;
        tag_bank <= 1'b0;
        tag_acc <= 1'b0;
        tag_first <= 1'b0;
        tag_last <= 1'b0;
      end
    end
  end

endmodule
