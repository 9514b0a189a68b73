// AHB-Lite subordinate and register file.
module top_ahb (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic [31:0]       hrdata,
  output logic              hreadyout,
  output logic              hresp,
  output logic              irq,
  input  logic              cross_clear_n,    // crossing held in reset by rst_n when low
  input  logic              start_pending,
  input  logic              busy,
  input  logic              done_event,
  input  logic [23:0]       result,
  output logic              start,
  output caf_pkg::search_t  registers
);

  localparam int LANES = caf_pkg::LANES;

  localparam logic [9:0] ID          = 10'h000;
  localparam logic [9:0] CTRL        = 10'h001;
  localparam logic [9:0] STATUS      = 10'h002;
  localparam logic [9:0] IRQ_STATUS  = 10'h003;
  localparam logic [9:0] IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] BULK_DELAY  = 10'h008;
  localparam logic [9:0] MASK        = 10'h009;
  localparam logic [9:0] GRID        = 10'h00a;
  localparam logic [9:0] DWELL       = 10'h00b;
  localparam logic [9:0] LEVELS      = 10'h00c;
  localparam logic [9:0] REQUANT     = 10'h00d;
  localparam logic [9:0] RESULT_BULK = 10'h010;

  // ADDRESS PHASE
  logic       selected;
  logic       refuse_error;
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_address;
  logic       error_first;
  logic       error_second;

  assign selected = hsel & hready & htrans[1];
  assign refuse_error = selected & hwrite & (hsize == 3'd2) & (haddr[11:2] == CTRL) & ~cross_clear_n;

  // Only 32-bit writes count, so a write of another size is dropped here.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_address <= 10'd0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid <= selected & ~refuse_error & (~hwrite | (hsize == 3'd2));
      data_write <= hwrite;
      data_address <= haddr[11:2];
      error_first <= refuse_error;
      error_second <= error_first;
    end
  end

  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  // START CHECKS
  // Made on the registers as they stand in the data phase of the CTRL write.
  logic [11:0] largest_lag;
  logic [7:0]  warmup_needed;
  logic [3:0]  reason_now;

  assign largest_lag = 12'(registers.lag_start) + ({registers.lag_stride, 4'd0} - 12'(registers.lag_stride)) + 12'(LANES - 1);
  assign warmup_needed = 8'((largest_lag + 12'd34) >> 5);

  always_comb begin
    if (registers.lag_stride < 8'(LANES)) begin
      reason_now = 4'd1;
    end else if (largest_lag > 12'd192) begin
      reason_now = 4'd2;
    end else if (8'(registers.warmup) < warmup_needed) begin
      reason_now = 4'd3;
    end else if (registers.mask == 16'd0) begin
      reason_now = 4'd4;
    end else if ((registers.dwell == 11'd0) || (registers.dwell > 11'd1024)) begin
      reason_now = 4'd5;
    end else if ((registers.levels == 4'd0) || (registers.levels > 4'd8)) begin
      reason_now = 4'd6;
    end else if (start_pending) begin
      reason_now = 4'd7;
    end else begin
      reason_now = 4'd0;
    end
  end

  // DATA PHASE
  logic write_now;
  logic start_write;

  assign write_now = data_valid & data_write;
  assign start_write = write_now & (data_address == CTRL) & hwdata[0];
  assign start = start_write & (reason_now == 4'd0);

  // REGISTER FILE
  logic        irq_enable;
  logic        irq_done;
  logic        refused;
  logic [3:0]  reason;
  logic [23:0] result_bulk;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      registers.bulk_delay <= 24'sd0;
      registers.mask <= 16'd0;
      registers.lag_start <= 8'd0;
      registers.lag_stride <= 8'd0;
      registers.dwell <= 11'd1;
      registers.warmup <= 4'd7;
      registers.levels <= 4'd1;
      registers.requant_shift <= 4'd0;
      irq_enable <= 1'b0;
      irq_done <= 1'b0;
      refused <= 1'b0;
      reason <= 4'd0;
      result_bulk <= 24'd0;
    end else begin
      if (write_now) begin
        case (data_address)
          STATUS: begin
            if (hwdata[2]) begin
              refused <= 1'b0;
            end
          end
          IRQ_STATUS: begin
            if (hwdata[0]) begin
              irq_done <= 1'b0;
            end
          end
          IRQ_ENABLE: begin
            irq_enable <= hwdata[0];
          end
          BULK_DELAY: begin
            registers.bulk_delay <= hwdata[23:0];
          end
          MASK: begin
            registers.mask <= hwdata[15:0];
          end
          GRID: begin
            registers.lag_start <= hwdata[7:0];
            registers.lag_stride <= hwdata[15:8];
          end
          DWELL: begin
            registers.dwell <= hwdata[10:0];
            registers.warmup <= hwdata[19:16];
          end
          LEVELS: begin
            registers.levels <= hwdata[3:0];
          end
          REQUANT: begin
            registers.requant_shift <= hwdata[3:0];
          end
          default: begin
          end
        endcase
      end

      if (start_write & (reason_now != 4'd0)) begin
        refused <= 1'b1;
        reason <= reason_now;
      end else if (error_first) begin
        refused <= 1'b1;
        reason <= 4'd8;
      end

      // A completion wins over a clear in the same cycle.
      if (done_event) begin
        irq_done <= 1'b1;
        result_bulk <= result;
      end
    end
  end

  assign irq = irq_done & irq_enable;

  // READ DATA
  always_comb begin
    hrdata = 32'd0;
    if (data_valid & ~data_write) begin
      case (data_address)
        ID: begin
          hrdata = {16'hcaf0, 8'd1, 8'(LANES)};
        end
        STATUS: begin
          hrdata = {20'd0, reason, 5'd0, refused, start_pending, busy};
        end
        IRQ_STATUS: begin
          hrdata = {31'd0, irq_done};
        end
        IRQ_ENABLE: begin
          hrdata = {31'd0, irq_enable};
        end
        BULK_DELAY: begin
          hrdata = {8'd0, registers.bulk_delay};
        end
        MASK: begin
          hrdata = {16'd0, registers.mask};
        end
        GRID: begin
          hrdata = {16'd0, registers.lag_stride, registers.lag_start};
        end
        DWELL: begin
          hrdata = {12'd0, registers.warmup, 5'd0, registers.dwell};
        end
        LEVELS: begin
          hrdata = {28'd0, registers.levels};
        end
        REQUANT: begin
          hrdata = {28'd0, registers.requant_shift};
        end
        RESULT_BULK: begin
          hrdata = {8'd0, result_bulk};
        end
        default: begin
          hrdata = 32'd0;
        end
      endcase
    end
  end

endmodule
