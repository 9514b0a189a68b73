// Chain merge: own list against the upstream list, best eight downstream.
module part_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      part_id,

  // own list
  input  logic            list_done,
  input  caf_pkg::entry_t own_head,
  output logic            own_pop,
  output logic            active,

  // candidate links
  input  logic            cin_valid,
  input  logic [44:0]     cin_data,
  output logic            cout_valid,
  output logic [44:0]     cout_data
);

  localparam int DEPTH = 8;

  logic                    link_valid;
  logic [44:0]             link_data;

  logic [DEPTH-1:0]        upstream_valid;
  logic [DEPTH-1:0][43:0]  upstream_data;
  logic [3:0]              upstream_count;
  logic                    upstream_clk;
  logic                    upstream_shift;
  logic                    collect;

  logic                    first_part;
  logic                    own_ready;
  logic                    start;
  logic [2:0]              beat;
  logic                    own_above;
  caf_pkg::entry_t         upstream_head;
  caf_pkg::entry_t         best;

  // LINK INPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= cin_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= cin_data;
  end

  // CONTROL
  // The first partition has no upstream and merges with an empty list.
  assign first_part = part_id == 2'd0;
  assign collect = link_valid && !first_part && !upstream_count[3] && !active;
  assign start = own_ready && !active && (first_part || upstream_count[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_ready <= 1'b0;
      active <= 1'b0;
      beat <= 3'd0;
      upstream_count <= 4'd0;
    end else begin
      if (list_done) begin
        own_ready <= 1'b1;
      end
      if (collect) begin
        upstream_count <= upstream_count + 4'd1;
      end
      if (start) begin
        active <= 1'b1;
        beat <= 3'd0;
      end else if (active) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          active <= 1'b0;
          own_ready <= 1'b0;
          upstream_count <= 4'd0;
        end
      end
    end
  end

  // UPSTREAM LIST
  // Beats enter at the tail and the list moves towards the head, both while
  // collecting and when the merge takes the upstream head.
  assign upstream_head = {upstream_valid[0], upstream_data[0]};
  assign own_above = caf_pkg::ranks_above(own_head, upstream_head);
  assign own_pop = active && own_above;
  assign upstream_shift = collect || (active && !own_above);

  caf_clock_gate u_upstream_gate (
    .clk       (clk),
    .enable    (link_valid || active),
    .scan_en   (scan_en),
    .gated_clk (upstream_clk)
  );

  always_ff @(posedge upstream_clk or negedge rst_n) begin
    if (!rst_n) begin
      upstream_valid <= '0;
    end else if (active && (beat == 3'd7)) begin
      upstream_valid <= '0;
    end else if (upstream_shift) begin
      upstream_valid <= {collect && link_data[44], upstream_valid[DEPTH-1:1]};
    end
  end

  always_ff @(posedge upstream_clk) begin
    if (upstream_shift) begin
      upstream_data <= {link_data[43:0], upstream_data[DEPTH-1:1]};
    end
  end

  // LINK OUTPUT
  // An invalid entry leaves with all its fields zero.
  assign best = own_above ? own_head : upstream_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cout_valid <= 1'b0;
    end else begin
      cout_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (best.valid) begin
      cout_data <= best;
    end else begin
      cout_data <= '0;
    end
  end

endmodule
