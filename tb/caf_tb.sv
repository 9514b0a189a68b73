`timescale 1ns/1ps

module caf_tb;

  import caf_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_BULK_DELAY  = 12'h020;
  localparam logic [11:0] REG_MASK        = 12'h024;
  localparam logic [11:0] REG_GRID        = 12'h028;
  localparam logic [11:0] REG_DWELL       = 12'h02C;
  localparam logic [11:0] REG_LEVELS      = 12'h030;
  localparam logic [11:0] REG_REQUANT     = 12'h034;
  localparam logic [11:0] REG_RESULT_BULK = 12'h040;

  localparam logic [31:0] STATUS_BUSY    = 32'h1;
  localparam logic [31:0] STATUS_PENDING = 32'h2;
  localparam logic [31:0] STATUS_REFUSED = 32'h4;
  localparam logic [31:0] STATUS_FLAGS   = 32'h7;
  localparam logic [31:0] STATUS_REASON  = 32'hF00;

  // BENCH SIZES AND TIMING
  localparam int MAX_PAIRS = 1 << 18;
  localparam int SLOTS = 2;
  localparam int MAX_LEVELS = 16;
  localparam int MAX_SETUP = 64;
  localparam int MAX_SEARCHES = 512;
  localparam real HCLK_PERIOD = 20.0;
  localparam real CLK_DRIVE = 1.0;       // inputs change this long after a clk edge
  localparam real HCLK_DRIVE = 2.0;      // inputs change this long after an hclk edge
  localparam real RST_N_MIN = 80.0;
  localparam real HRESETN_MIN = 40.0;
  localparam int  REQUEST_LIMIT = 2600;  // cycles from the last pair of a dwell to the next request
  localparam int  REQUEST_CYCLES = 2288; // the fixed request latency that the interface states

  // DESIGN PORTS
  logic        clk;
  logic        rst_n;
  logic        s_axis_tvalid;
  logic [47:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        req_valid;
  logic [63:0] req_data;
  logic        req_ready;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  logic        hready_hold;                // pulls hready low for the not-taken checks
  bit          junk_on;                    // random inputs before the first reset

  assign hready = hreadyout & ~hready_hold;

  caf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name;
  string case_choice;
  int    seed;
  real   clk_period;
  real   hclk_phase;
  real   deadline_ns;
  int    errors;
  int    cycle;                            // clk rising edges so far
  int    hcycle;                           // hclk rising edges so far
  bit    monitors_on;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 40) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void abort_run(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic extend_deadline(input real ns);
    deadline_ns = (deadline_ns > $realtime ? deadline_ns : $realtime) + ns;
  endtask

  // watchdog
  initial begin
    deadline_ns = 0.0;
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        abort_run($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      end
    end
  end

  // CASE FILES
  logic [63:0] stream_mem [SLOTS][MAX_PAIRS];
  logic [63:0] load_buffer [MAX_PAIRS];
  logic [35:0] plan_buffer [64];
  logic [64:0] wide_buffer [MAX_SETUP];
  logic [47:0] setup_buffer [MAX_SETUP];

  string       case_name [SLOTS];
  int          case_pairs [SLOTS];
  int          case_setup_pair [SLOTS];
  int          case_levels [SLOTS];
  logic [31:0] case_result_bulk [SLOTS];
  int          case_tuser_pair [SLOTS][MAX_LEVELS];
  int          case_last_pair [SLOTS][MAX_LEVELS];
  logic [63:0] case_request [SLOTS][MAX_LEVELS];
  logic [63:0] case_result [SLOTS][8];
  logic [43:0] case_setup [SLOTS][MAX_SETUP];
  int          case_setup_count [SLOTS];

  function automatic int count_wide(input int limit);
    int n = 0;
    while (n < limit && !wide_buffer[n][64]) n++;
    return n;
  endfunction

  task automatic load_case(input int slot, input string name);
    string dir;
    int n;
    int levels;
    int pairs;
    dir = {"tests/cases/", name, "/"};
    case_name[slot] = name;

    // plan
    foreach (plan_buffer[i]) plan_buffer[i] = {4'hF, 32'h0};
    $readmemh({dir, "plan.hex"}, plan_buffer);
    n = 0;
    while (n < 64 && plan_buffer[n][35:32] == 4'h0) n++;
    if (n < 4) abort_run({dir, "plan.hex is missing or has fewer than 4 lines"});
    pairs = int'(plan_buffer[0][31:0]);
    levels = int'(plan_buffer[2][31:0]);
    if (levels < 1 || levels > MAX_LEVELS) abort_run($sformatf("%splan.hex: %0d levels", dir, levels));
    if (n != 4 + 2 * levels) abort_run($sformatf("%splan.hex: %0d lines for %0d levels", dir, n, levels));
    if (pairs < 1 || pairs >= MAX_PAIRS) abort_run($sformatf("%splan.hex: %0d pairs", dir, pairs));
    case_pairs[slot] = pairs;
    case_setup_pair[slot] = int'(plan_buffer[1][31:0]);
    case_levels[slot] = levels;
    case_result_bulk[slot] = plan_buffer[3][31:0];
    for (int k = 0; k < levels; k++) begin
      case_tuser_pair[slot][k] = int'(plan_buffer[4 + k][31:0]);
      case_last_pair[slot][k] = int'(plan_buffer[4 + levels + k][31:0]);
      if (case_tuser_pair[slot][k] >= pairs || case_last_pair[slot][k] >= pairs) begin
        abort_run($sformatf("%splan.hex: level %0d points past the stream", dir, k));
      end
    end
    if (case_setup_pair[slot] >= case_tuser_pair[slot][0]) abort_run({dir, "plan.hex: setup pair after the first window"});

    // stream
    load_buffer[pairs - 1] = {1'b1, 63'h0};
    load_buffer[pairs] = {1'b1, 63'h0};
    $readmemh({dir, "stream.hex"}, load_buffer);
    if (load_buffer[pairs - 1][63] || !load_buffer[pairs][63]) begin
      abort_run($sformatf("%sstream.hex does not hold exactly %0d pairs", dir, pairs));
    end
    for (int i = 0; i < pairs; i++) begin
      if (load_buffer[i][63:49] != 15'h0) abort_run($sformatf("%sstream.hex line %0d is malformed", dir, i));
      stream_mem[slot][i] = load_buffer[i];
    end

    // requests
    foreach (wide_buffer[i]) wide_buffer[i] = {1'b1, 64'h0};
    $readmemh({dir, "requests.hex"}, wide_buffer);
    if (count_wide(MAX_SETUP) != levels) abort_run({dir, "requests.hex does not hold one line a level"});
    for (int k = 0; k < levels; k++) case_request[slot][k] = wide_buffer[k][63:0];

    // result
    foreach (wide_buffer[i]) wide_buffer[i] = {1'b1, 64'h0};
    $readmemh({dir, "result.hex"}, wide_buffer);
    if (count_wide(MAX_SETUP) != 8) abort_run({dir, "result.hex does not hold 8 lines"});
    for (int k = 0; k < 8; k++) case_result[slot][k] = wide_buffer[k][63:0];

    // setup writes
    foreach (setup_buffer[i]) setup_buffer[i] = {4'hF, 44'h0};
    $readmemh({dir, "setup.hex"}, setup_buffer);
    n = 0;
    while (n < MAX_SETUP && setup_buffer[n][47:44] == 4'h0) n++;
    if (n < 1) abort_run({dir, "setup.hex is missing or empty"});
    if (setup_buffer[n - 1][43:0] != {REG_CTRL, 32'h1}) abort_run({dir, "setup.hex does not end with the start write"});
    case_setup_count[slot] = n;
    for (int i = 0; i < n; i++) case_setup[slot][i] = setup_buffer[i][43:0];

    $display("case %s: %0d pairs, setup after pair %0d, %0d levels, result bulk %0d", name, pairs,
             case_setup_pair[slot], levels, $signed(case_result_bulk[slot]));
    extend_deadline(real'(pairs) * 5.0 * clk_period * 2.0);
  endtask

  // value of a parameter register after the case's setup writes
  function automatic logic [31:0] setup_value(input int slot, input logic [11:0] addr);
    logic [31:0] value;
    value = register_reset_value(addr);
    for (int i = 0; i < case_setup_count[slot]; i++) begin
      if (case_setup[slot][i][43:34] == addr[11:2]) value = case_setup[slot][i][31:0] & register_mask(addr);
    end
    return value;
  endfunction

  // REGISTER MODEL
  function automatic logic [31:0] register_mask(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_IRQ_ENABLE: return 32'h0000_0001;
      REG_BULK_DELAY: return 32'h00FF_FFFF;
      REG_MASK:       return 32'h0000_FFFF;
      REG_GRID:       return 32'h0000_FFFF;
      REG_DWELL:      return 32'h000F_07FF;
      REG_LEVELS:     return 32'h0000_000F;
      REG_REQUANT:    return 32'h0000_000F;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset_value(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_DWELL:  return 32'h0007_0001;
      REG_LEVELS: return 32'h0000_0001;
      default:    return 32'h0;
    endcase
  endfunction

  localparam logic [11:0] RW_REGS [7] = '{REG_IRQ_ENABLE, REG_BULK_DELAY, REG_MASK, REG_GRID, REG_DWELL, REG_LEVELS, REG_REQUANT};

  logic [31:0] shadow [16];

  function automatic void shadow_reset();
    foreach (RW_REGS[i]) shadow[RW_REGS[i][5:2]] = register_reset_value(RW_REGS[i]);
  endfunction

  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data);
    if (register_mask(addr) != 0) shadow[addr[5:2]] = data & register_mask(addr);
  endfunction

  // AHB-LITE MANAGER
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          error;
    bit          done;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  bit      ahb_locked;
  logic    h_pre_ready;
  logic    h_pre_readyout;
  logic    h_pre_resp;
  logic    h_pre_irq;
  logic [31:0] h_pre_rdata;

  // values that the next hclk edge will see
  always @(negedge hclk) begin
    h_pre_ready = hready;
    h_pre_readyout = hreadyout;
    h_pre_resp = hresp;
    h_pre_rdata = hrdata;
    h_pre_irq = irq;
  end

  task automatic ahb_acquire();
    while (ahb_locked) @(posedge hclk);
    ahb_locked = 1'b1;
    ahb_ops.delete();
  endtask

  task automatic ahb_release();
    ahb_locked = 1'b0;
  endtask

  function automatic void ahb_push(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                   input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    ahb_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.size = size;
    op.trans = trans;
    op.error = 1'b0;
    op.done = 1'b0;
    ahb_ops.push_back(op);
  endfunction

  task automatic ahb_drive_idle();
    hsel = 1'b0;
    htrans = 2'($urandom);
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
  endtask

  task automatic ahb_drive_address(input ahb_op_t op);
    hsel = 1'b1;
    htrans = op.trans;
    haddr = op.addr;
    hwrite = op.write;
    hsize = op.size;
  endtask

  // Runs the queued transfers with overlapped address and data phases. With
  // immediate set, the first address phase is driven at once, for a
  // transfer in the first cycle after a reset release.
  task automatic ahb_execute(input bit immediate = 1'b0);
    int n;
    int next;
    int on_address;
    int on_data;
    bit ready;
    bit response;
    logic [31:0] read_data;
    n = ahb_ops.size();
    next = 0;
    on_address = -1;
    on_data = -1;
    if (!immediate) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
    end
    if (n > 0) begin
      ahb_drive_address(ahb_ops[0]);
      on_address = 0;
      next = 1;
    end
    while (on_address >= 0 || on_data >= 0) begin
      @(posedge hclk);
      ready = h_pre_ready;
      response = h_pre_resp;
      read_data = h_pre_rdata;
      if (on_data >= 0 && ready) begin
        ahb_ops[on_data].error = response;
        if (!ahb_ops[on_data].write) ahb_ops[on_data].data = read_data;
        ahb_ops[on_data].done = 1'b1;
      end
      #(HCLK_DRIVE);
      if (ready) begin
        on_data = on_address;
        if (on_data >= 0 && ahb_ops[on_data].write) hwdata = ahb_ops[on_data].data;
        else hwdata = $urandom;
        if (next < n) begin
          ahb_drive_address(ahb_ops[next]);
          on_address = next;
          next++;
        end else begin
          ahb_drive_idle();
          on_address = -1;
        end
      end
    end
  endtask

  // single accesses that must answer OKAY
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_acquire();
    ahb_push(1'b1, addr, data, size);
    ahb_execute();
    if (ahb_ops[0].error) fail($sformatf("ERROR response to a write of %h to %h", data, addr));
    else if (size == 3'd2) shadow_write(addr, data);
    ahb_release();
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_acquire();
    ahb_push(1'b0, addr, 32'h0);
    ahb_execute();
    if (ahb_ops[0].error) fail($sformatf("ERROR response to a read of %h", addr));
    data = ahb_ops[0].data;
    ahb_release();
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, addr, expected, mask));
    end
  endtask

  // every RW register against the model, in one pipelined burst
  task automatic check_rw_registers(input string what);
    ahb_acquire();
    foreach (RW_REGS[i]) ahb_push(1'b0, RW_REGS[i], 32'h0);
    ahb_execute();
    foreach (RW_REGS[i]) begin
      if (ahb_ops[i].error) fail($sformatf("%s: ERROR response to a read of %h", what, RW_REGS[i]));
      else if (ahb_ops[i].data !== shadow[RW_REGS[i][5:2]]) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, RW_REGS[i], ahb_ops[i].data,
                       shadow[RW_REGS[i][5:2]]));
      end
    end
    ahb_release();
  endtask

  task automatic check_reset_values(input string what);
    shadow_reset();
    check_rw_registers(what);
    reg_expect(REG_ID, {16'hCAF0, 8'd1, 8'(LANES)}, 32'hFFFF_FFFF, {what, ": ID"});
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL"});
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_STATUS"});
    reg_expect(REG_RESULT_BULK, 32'h0, 32'hFFFF_FFFF, {what, ": RESULT_BULK"});
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_F0FF, {what, ": STATUS"});
  endtask

  // the parameter registers of a case, without the start
  task automatic write_case_parameters(input int slot);
    ahb_acquire();
    for (int i = 0; i < case_setup_count[slot] - 1; i++) begin
      ahb_push(1'b1, case_setup[slot][i][43:32], case_setup[slot][i][31:0]);
    end
    ahb_execute();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) fail($sformatf("ERROR response to setup write %0d", i));
      else shadow_write(ahb_ops[i].addr, ahb_ops[i].data);
    end
    ahb_release();
  endtask

  // AHB MONITOR
  bit   ahb_in_data;                       // a taken transfer is in its data phase
  bit   ahb_data_ctrl_write;
  bit   ahb_error_seen;                    // first ERROR cycle passed
  int   ctrl_address_edges;
  real  ctrl_address_time;
  bit   irq_allowed;

  always @(posedge hclk) begin
    hcycle++;
    if (monitors_on && hresetn) begin
      if (ahb_in_data) begin
        if (h_pre_resp) begin
          if (!ahb_data_ctrl_write) fail("ERROR response to a transfer other than a CTRL write");
          if (!ahb_error_seen) begin
            if (h_pre_readyout) fail("ERROR response with hreadyout high in its first cycle");
            ahb_error_seen = 1'b1;
          end else if (!h_pre_readyout) begin
            fail("ERROR response longer than two cycles");
          end
        end else begin
          if (ahb_error_seen) fail("ERROR response dropped after its first cycle");
          if (!h_pre_readyout) fail("wait state on a transfer");
        end
      end else if (!h_pre_readyout || h_pre_resp) begin
        fail("hreadyout low or hresp high outside a data phase");
      end
      if (h_pre_irq && !irq_allowed) fail("irq high without a completion that sets done");
      if (h_pre_ready) begin
        ahb_in_data = hsel && htrans[1];
        ahb_data_ctrl_write = hsel && htrans[1] && hwrite && haddr[11:2] == REG_CTRL[11:2];
        ahb_error_seen = 1'b0;
        if (ahb_data_ctrl_write) begin
          ctrl_address_edges++;
          ctrl_address_time = $realtime;
        end
      end
    end else begin
      ahb_in_data = 1'b0;
      ahb_error_seen = 1'b0;
    end
  end

  // SEARCH BOOKKEEPING
  int  search_count;
  int  search_head;                        // oldest search still expected on the links
  int  search_slot [MAX_SEARCHES];
  bit  search_sets_done [MAX_SEARCHES];
  int  search_req_seen [MAX_SEARCHES];
  int  search_req_taken [MAX_SEARCHES];
  int  search_cands [MAX_SEARCHES];
  int  search_req_rise [MAX_SEARCHES][MAX_LEVELS];
  int  search_cand_rise [MAX_SEARCHES];
  int  search_last_pair [MAX_SEARCHES][MAX_LEVELS];
  real req_rise_time;

  function automatic int expect_search(input int slot, input bit sets_done);
    int s;
    s = search_count;
    if (s >= MAX_SEARCHES) abort_run("too many searches");
    search_count++;
    search_slot[s] = slot;
    search_sets_done[s] = sets_done;
    search_req_seen[s] = 0;
    search_req_taken[s] = 0;
    search_cands[s] = 0;
    search_cand_rise[s] = -1;
    for (int k = 0; k < MAX_LEVELS; k++) begin
      search_req_rise[s][k] = -1;
      search_last_pair[s][k] = -1;
    end
    return s;
  endfunction

  function automatic void abandon_searches();
    search_head = search_count;
  endfunction

  // CLK DOMAIN MONITOR
  logic        pre_req_valid;
  logic        pre_req_ready;
  logic [63:0] pre_req_data;
  logic        pre_m_valid;
  logic        pre_m_ready;
  logic        pre_m_last;
  logic [63:0] pre_m_data;
  bit          req_waiting;                // valid without ready at the last edge
  logic [63:0] req_waiting_data;
  bit          req_open;                   // a request beat is being offered
  bit          cand_waiting;
  logic [64:0] cand_waiting_beat;
  bit          cand_open;
  int          req_stall_cycles;
  int          cand_stall_cycles;
  int          pairs_accepted;
  int          first_pair_cycle;
  int          last_pair_cycle;

  always @(negedge clk) begin
    pre_req_valid = req_valid;
    pre_req_ready = req_ready;
    pre_req_data = req_data;
    pre_m_valid = m_axis_tvalid;
    pre_m_ready = m_axis_tready;
    pre_m_last = m_axis_tlast;
    pre_m_data = m_axis_tdata;
    if (monitors_on && !rst_n && (req_valid || m_axis_tvalid)) fail("req_valid or m_axis_tvalid high during rst_n");
  end

  always @(posedge clk) begin
    cycle++;
    if (monitors_on && rst_n) begin
      // request link
      if (req_waiting) begin
        if (!pre_req_valid) fail("req_valid fell before req_ready");
        else if (pre_req_data !== req_waiting_data) fail("req_data changed while req_valid waited");
      end
      if (pre_req_valid && !req_open) begin
        req_open = 1'b1;
        req_rise_time = $realtime;
        if (search_head >= search_count) begin
          fail($sformatf("request %h with no search expected", pre_req_data));
        end else if (search_req_seen[search_head] < MAX_LEVELS) begin
          int s;
          int k;
          s = search_head;
          k = search_req_seen[s];
          search_req_rise[s][k] = cycle - 1;
          if (k > 0 && search_last_pair[s][k - 1] >= 0 && cycle - 1 - search_last_pair[s][k - 1] > REQUEST_LIMIT) begin
            fail($sformatf("request %0d of %s rose %0d cycles after the last pair of its dwell", k,
                           case_name[search_slot[s]], cycle - 1 - search_last_pair[s][k - 1]));
          end else if (k > 0 && search_last_pair[s][k - 1] >= 0 && cycle - 1 - search_last_pair[s][k - 1] != REQUEST_CYCLES) begin
            fail($sformatf("request %0d of %s rose %0d cycles after the last pair of its dwell, not %0d", k,
                           case_name[search_slot[s]], cycle - 1 - search_last_pair[s][k - 1], REQUEST_CYCLES));
          end
          search_req_seen[s]++;
        end
      end
      if (pre_req_valid && !pre_req_ready) req_stall_cycles++;
      if (pre_req_valid && pre_req_ready) begin
        req_open = 1'b0;
        if (search_head < search_count) begin
          int s;
          int k;
          s = search_head;
          k = search_req_taken[s];
          if (k >= case_levels[search_slot[s]]) begin
            fail($sformatf("request %0d (%h) beyond the %0d levels of %s", k, pre_req_data,
                           case_levels[search_slot[s]], case_name[search_slot[s]]));
          end else if (pre_req_data !== case_request[search_slot[s]][k]) begin
            fail($sformatf("request %0d of %s is %h, expected %h", k, case_name[search_slot[s]], pre_req_data,
                           case_request[search_slot[s]][k]));
          end
          search_req_taken[s]++;
        end
      end
      req_waiting = pre_req_valid && !pre_req_ready;
      req_waiting_data = pre_req_data;

      // candidate stream
      if (cand_waiting) begin
        if (!pre_m_valid) fail("m_axis_tvalid fell before m_axis_tready");
        else if ({pre_m_last, pre_m_data} !== cand_waiting_beat) fail("candidate beat changed while it waited");
      end
      if (pre_m_valid && !cand_open) begin
        cand_open = 1'b1;
        if (search_head < search_count && search_cand_rise[search_head] < 0) search_cand_rise[search_head] = cycle - 1;
      end
      if (pre_m_valid && !pre_m_ready) cand_stall_cycles++;
      if (pre_m_valid && pre_m_ready) begin
        cand_open = 1'b0;
        if (search_head >= search_count) begin
          fail($sformatf("candidate beat %h with no search expected", pre_m_data));
        end else begin
          int s;
          int k;
          int slot;
          s = search_head;
          k = search_cands[s];
          slot = search_slot[s];
          if (search_req_taken[s] < case_levels[slot]) begin
            fail($sformatf("candidate beat %h before the last request of %s", pre_m_data, case_name[slot]));
          end
          if (pre_m_data !== case_result[slot][k]) begin
            fail($sformatf("candidate %0d of %s is %h, expected %h", k, case_name[slot], pre_m_data,
                           case_result[slot][k]));
          end
          if (pre_m_last !== (k == 7)) fail($sformatf("m_axis_tlast is %b on candidate %0d", pre_m_last, k));
          search_cands[s]++;
          if (search_cands[s] == 8) begin
            if (search_sets_done[s]) irq_allowed = 1'b1;
            search_head++;
          end
        end
      end
      cand_waiting = pre_m_valid && !pre_m_ready;
      cand_waiting_beat = {pre_m_last, pre_m_data};

      // pairs taken; the bench never moves s_axis_tvalid on an edge
      if (s_axis_tvalid) begin
        if (pairs_accepted == 0) first_pair_cycle = cycle;
        last_pair_cycle = cycle;
        pairs_accepted++;
      end
    end else begin
      req_waiting = 1'b0;
      req_open = 1'b0;
      cand_waiting = 1'b0;
      cand_open = 1'b0;
    end
  end

  // CAPTURE CONTROLLER AND SINK
  int  req_ready_mode;                     // 0 always ready, 1 driven by the stream player
  int  m_ready_mode;                       // 0 always ready, 1 pseudo-random, 2 driven by the test

  always @(posedge clk) begin
    #(CLK_DRIVE);
    if (!junk_on) begin
      if (req_ready_mode == 0) req_ready = 1'b1;
      if (m_ready_mode == 0) m_axis_tready = 1'b1;
      else if (m_ready_mode == 1) m_axis_tready = ($urandom_range(99) < 45);
    end
  end

  // STREAM PLAYER
  int  hold_before_pair;
  bit  player_holding;
  bit  player_resume;
  bit  player_stop;
  bit  player_active;
  int  player_index;
  int  setups_done;
  bit  setup_hold;                         // keeps the case's setup writes back
  int  tusers_on_handshake;

  task automatic program_case(input int slot, input bit back_to_back);
    while (setup_hold) @(posedge hclk);
    ahb_acquire();
    for (int i = 0; i < case_setup_count[slot]; i++) begin
      ahb_push(1'b1, case_setup[slot][i][43:32], case_setup[slot][i][31:0]);
    end
    // new parameters right behind the start, which must not reach this search
    if (back_to_back) begin
      for (int i = 0; i < case_setup_count[slot] - 1; i++) begin
        if (case_setup[slot][i][43:32] >= REG_BULK_DELAY && case_setup[slot][i][43:32] <= REG_REQUANT) begin
          ahb_push(1'b1, case_setup[slot][i][43:32], case_setup[slot][i][31:0] ^ 32'h0000_0303);
        end
      end
    end
    ahb_execute();
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) fail($sformatf("ERROR response to setup write %0d of %s", i, case_name[slot]));
      else shadow_write(ahb_ops[i].addr, ahb_ops[i].data);
    end
    ahb_release();
    setups_done++;
  endtask

  task automatic wait_request_taken(input int s, input int n);
    while (search_req_taken[s] < n && !player_stop) begin
      @(posedge clk);
      #(CLK_DRIVE);
    end
  endtask

  task automatic drop_pair();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'($urandom);
    s_axis_tdata = {16'($urandom), 32'($urandom)};
  endtask

  // Pairs played while a request waits: one with tuser every 16 pairs, the
  // last of them on the edge that takes the request, and then a window's
  // length of pairs without tuser. If any of those with tuser started the
  // window, it would run to its end on these pairs and give other candidates.
  task automatic play_filler(input int slot, input int s);
    int taken;
    int length;
    logic [31:0] dwell;
    taken = search_req_taken[s];
    dwell = setup_value(slot, REG_DWELL);
    length = 49 + 512 * (int'(dwell[19:16]) + int'(dwell[10:0])) + 16;
    extend_deadline(real'(length) * 5.0 * clk_period);
    for (int n = 0; n < length && !player_stop; n++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, 16'($urandom)};
      s_axis_tuser = (n <= 48 && n % 16 == 0);
      if (n == 48) req_ready = 1'b1;
      @(posedge clk);
      #(CLK_DRIVE);
      drop_pair();
      req_ready = 1'b0;
      repeat (4) @(posedge clk);
      #(CLK_DRIVE);
    end
    if (search_req_taken[s] != taken + 1) fail("request not taken on the edge of a pair with tuser");
    else tusers_on_handshake++;
  endtask

  // Plays pairs first..last of a case, one every 5 cycles. In check mode a
  // window's first pair finds its request taken; in stall mode it waits for
  // that, as the capture controller does.
  task automatic play_stream(input int slot, input int s, input int first, input int last, input bit stall,
                             input bit setup, input bit tuser_first, input bit back_to_back = 1'b0);
    player_active = 1'b1;

    // a run that starts at a reset release drives its first pair at once
    if (!tuser_first) begin
      @(posedge clk);
      #(CLK_DRIVE);
    end
    for (int i = first; i <= last && !player_stop; i++) begin
      player_index = i;
      if (i == hold_before_pair) begin
        player_holding = 1'b1;
        wait (player_resume || player_stop);
        player_resume = 1'b0;
        player_holding = 1'b0;
        hold_before_pair = -1;
        if (player_stop) break;
      end
      for (int k = 0; k < case_levels[slot]; k++) begin
        if (i == case_tuser_pair[slot][k]) begin
          if (stall) begin
            if (req_ready_mode == 1) req_ready = 1'b1;
            wait_request_taken(s, k + 1);
          end else if (search_req_taken[s] <= k) begin
            fail($sformatf("request %0d of %s not taken before pair %0d, the first of its window", k,
                           case_name[slot], i));
          end
        end
      end
      if (player_stop) break;
      if (req_ready_mode == 1 && req_valid && search_req_taken[s] < case_levels[slot]
          && i < case_tuser_pair[slot][search_req_taken[s]]) begin
        play_filler(slot, s);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = stream_mem[slot][i][47:0];
      s_axis_tuser = stream_mem[slot][i][48] | (tuser_first && i == first);
      for (int k = 0; k < case_levels[slot]; k++) begin
        if (i == case_last_pair[slot][k]) search_last_pair[s][k] = cycle;
      end
      @(posedge clk);
      #(CLK_DRIVE);
      drop_pair();
      if (req_ready_mode == 1) req_ready = 1'b0;
      if (setup && i == case_setup_pair[slot]) begin
        fork
          program_case(slot, back_to_back);
        join_none
      end
      for (int gap = 0; gap < 4 && !player_stop; gap++) begin
        @(posedge clk);
      end
      #(CLK_DRIVE);
    end
    player_active = 1'b0;
  endtask

  // RESETS
  // With pair_last set, a pair is presented at the last clk edge before the
  // release, so that a pair taken right after the release follows it at once.
  task automatic pulse_rst_n(input real length, input bit stop_player = 1'b0, input bit pair_last = 1'b0);
    real start;
    start = $realtime;
    rst_n = 1'b0;
    abandon_searches();
    #0.05;
    if (req_valid || m_axis_tvalid) fail("req_valid or m_axis_tvalid not low right after rst_n asserted");
    if (stop_player) begin
      player_stop = 1'b1;
      wait (!player_active);
      player_stop = 1'b0;
    end
    forever begin
      @(posedge clk);
      if ($realtime + CLK_DRIVE - start >= length) break;
      if (pair_last && $realtime + clk_period + CLK_DRIVE - start >= length) begin
        #(CLK_DRIVE);
        s_axis_tvalid = 1'b1;
        s_axis_tuser = 1'($urandom);
        s_axis_tdata = {16'($urandom), 32'($urandom)};
      end
    end
    #(CLK_DRIVE);
    if (pair_last) drop_pair();
    rst_n = 1'b1;
  endtask

  // An rst_n pulse of about the minimum length with pairs of the case on the
  // stream, one with tuser at a random cycle and one in the last cycle before the
  // release. The stream then stays idle for at least 4 cycles, so that a pair
  // kept from the reset would still be 5 cycles ahead of the next one.
  task automatic pulse_rst_n_with_pairs(input int slot);
    int length;
    int tuser_cycle;
    int pair;
    length = int'($ceil(RST_N_MIN / clk_period)) + int'($urandom_range(3));
    tuser_cycle = int'($urandom_range(length - 7));
    @(posedge clk);
    #(CLK_DRIVE);
    rst_n = 1'b0;
    abandon_searches();
    for (int i = 0; i < length; i++) begin
      if (i == tuser_cycle || i == length - 1) begin
        pair = int'($urandom_range(case_pairs[slot] - 1));
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream_mem[slot][pair][47:0];
        s_axis_tuser = (i == tuser_cycle) | 1'($urandom);
      end else begin
        drop_pair();
      end
      @(posedge clk);
      #(CLK_DRIVE);
    end
    rst_n = 1'b1;
    drop_pair();
    repeat (3) @(posedge clk);
    #(CLK_DRIVE);
  endtask

  task automatic pulse_hresetn(input real length);
    real start;
    start = $realtime;
    hresetn = 1'b0;
    irq_allowed = 1'b0;
    shadow_reset();
    #0.05;
    if (irq) fail("irq not low right after hresetn asserted");
    do @(posedge hclk); while ($realtime + HCLK_DRIVE - start < length);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
  endtask

  // lets the rst_n clear of the AHB side of the crossing run out
  task automatic wait_crossing_clear();
    repeat (6) @(posedge hclk);
  endtask

  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic random_delay(input real max_ns);
    #(real'($urandom_range(1000000)) / 1000000.0 * max_ns + 0.0137);
  endtask

  // INPUT JUNK

  task automatic junk_clk_inputs();
    while (junk_on) begin
      @(posedge clk);
      #(CLK_DRIVE);
      if (!junk_on) break;
      s_axis_tvalid = 1'($urandom);
      s_axis_tuser = 1'($urandom);
      s_axis_tdata = {16'($urandom), 32'($urandom)};
      req_ready = 1'($urandom);
      m_axis_tready = 1'($urandom);
    end
  endtask

  task automatic junk_hclk_inputs();
    while (junk_on) begin
      @(posedge hclk);
      #(HCLK_DRIVE);
      if (!junk_on) break;
      hsel = 1'($urandom);
      htrans = 2'($urandom);
      haddr = 12'($urandom);
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
      hwdata = $urandom;
      hready_hold = 1'($urandom);
    end
  endtask

  task automatic drive_idle_inputs();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tdata = '0;
    req_ready = 1'b1;
    m_axis_tready = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready_hold = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // Both resets from time zero, released one after the other on their own clocks.
  task automatic bring_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    @(posedge clk);
    #(CLK_DRIVE);
    rst_n = 1'b1;
    shadow_reset();
    monitors_on = 1'b1;
    wait_crossing_clear();
  endtask

  // SEARCH CHECKS
  task automatic wait_search_done(input int s, input int max_cycles = 60000);
    int n = 0;
    while (search_cands[s] < 8 && n < max_cycles) begin
      @(posedge clk);
      n++;
    end
    if (search_cands[s] < 8) begin
      fail($sformatf("search of %s: %0d of %0d requests and %0d of 8 candidates after %0d cycles",
                     case_name[search_slot[s]], search_req_taken[s], case_levels[search_slot[s]], search_cands[s],
                     max_cycles));
    end
  endtask

  task automatic expect_irq(input logic level, input string what);
    repeat (2) @(negedge hclk);
    if (irq !== level) fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
  endtask

  // done, irq, RESULT_BULK and the interrupt registers after a search that sets done
  task automatic check_completion(input int slot, input bit more_pending = 1'b0);
    int n = 0;
    while (irq !== 1'b1 && n < 40) begin
      @(negedge hclk);
      n++;
    end
    if (irq !== 1'b1) fail($sformatf("irq not raised after the search of %s", case_name[slot]));
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after the search");
    reg_expect(REG_RESULT_BULK, {8'h00, case_result_bulk[slot][23:0]}, 32'hFFFF_FFFF, "RESULT_BULK");
    if (!more_pending) reg_expect(REG_STATUS, 32'h0, STATUS_FLAGS, "STATUS after the search");

    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "done set, enable cleared");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "done and enable set");
    reg_write(REG_IRQ_STATUS, 32'h0);
    expect_irq(1'b1, "IRQ_STATUS written with 0");
    reg_write(REG_IRQ_STATUS, 32'h1, 3'd0);
    expect_irq(1'b1, "IRQ_STATUS written with a byte access");
    reg_write(REG_IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "IRQ_STATUS cleared");
    irq_allowed = 1'b0;
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after its clear");
    reg_expect(REG_RESULT_BULK, {8'h00, case_result_bulk[slot][23:0]}, 32'hFFFF_FFFF, "RESULT_BULK after the clear");
  endtask

  task automatic expect_no_request(input int cycles, input string what);
    repeat (cycles) @(posedge clk);
    if (req_valid) fail($sformatf("%s: request %h on the link", what, req_data));
  endtask

  // one case played from reset, check mode or stall mode
  task automatic run_case(input int slot, input bit stall, output int s);
    s = expect_search(slot, 1'b1);
    play_stream(slot, s, 0, case_pairs[slot] - 1, stall, 1'b1, 1'b0);
    wait_search_done(s);
  endtask

  // TESTS
  task automatic test_workload();
    int s;
    int slot;
    int worst;
    bit measured;
    load_case(0, case_choice == "" ? "workload" : case_choice);
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    run_case(0, 1'b0, s);
    check_completion(0);

    // request latency from the last pair of each dwell
    slot = 0;
    worst = 0;
    measured = 1'b1;
    for (int k = 0; k < case_levels[slot]; k++) begin
      int from;
      int to;
      from = search_last_pair[s][k];
      to = (k + 1 < case_levels[slot]) ? search_req_rise[s][k + 1] : search_cand_rise[s];
      if (from < 0 || to < 0) measured = 1'b0;
      else begin
        $display("level %0d: %0d cycles from the last dwell pair to the next request", k, to - from);
        if (to - from > worst) worst = to - from;
      end
    end
    if (measured) $display("FIGURE request_latency_cycles %0d", worst);
    else fail("request latency not measured");

    // pair interval over the whole stream
    if (pairs_accepted != case_pairs[slot]) begin
      fail($sformatf("%0d pairs taken, %0d played", pairs_accepted, case_pairs[slot]));
    end else if (errors == 0) begin
      longint milli;
      milli = longint'(last_pair_cycle - first_pair_cycle) * 1000 / longint'(pairs_accepted - 1);
      $display("FIGURE pair_interval_cycles %0d.%03d", milli / 1000, milli % 1000);
    end
  endtask

  task automatic test_single_case(input string default_case);
    int s;
    load_case(0, case_choice == "" ? default_case : case_choice);
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    run_case(0, 1'b0, s);
    check_completion(0);
  endtask

  // Plays a case with m_axis_tready low, then takes seven candidate beats and
  // leaves the last one waiting.
  task automatic run_to_last_beat(input int slot, output int s);
    int n;
    @(posedge clk);
    #(CLK_DRIVE);
    m_ready_mode = 2;
    m_axis_tready = 1'b0;
    s = expect_search(slot, 1'b1);
    play_stream(slot, s, 0, case_pairs[slot] - 1, 1'b0, 1'b1, 1'b0);
    n = 0;
    while (!m_axis_tvalid && n < 60000) begin
      @(posedge clk);
      n++;
    end
    if (!m_axis_tvalid) abort_run($sformatf("no candidate beat from %s", case_name[slot]));
    #(CLK_DRIVE);
    m_axis_tready = 1'b1;
    repeat (7) @(posedge clk);
    #(CLK_DRIVE);
    m_axis_tready = 1'b0;
    @(posedge clk);
    if (search_cands[s] != 7) fail($sformatf("%0d candidate beats taken, expected 7", search_cands[s]));
  endtask

  task automatic take_last_beat();
    @(posedge clk);
    #(CLK_DRIVE);
    m_axis_tready = 1'b1;
    @(posedge clk);
    #(CLK_DRIVE);
    m_axis_tready = 1'b0;
  endtask

  // A clear of IRQ_STATUS.done in every cycle while the completion arrives.
  // The completion wins its cycle, so irq is high for exactly one cycle.
  task automatic test_completion_clear();
    int s;
    int irq_cycles;
    bit burst_done;
    load_case(0, case_choice == "" ? "ties" : case_choice);
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    run_to_last_beat(0, s);

    ahb_acquire();
    repeat (16) ahb_push(1'b1, REG_IRQ_STATUS, 32'h1);
    irq_cycles = 0;
    burst_done = 1'b0;
    fork
      begin
        ahb_execute();
        burst_done = 1'b1;
      end
      begin
        repeat (3) @(posedge hclk);
        take_last_beat();
      end
      while (!burst_done) begin
        @(posedge hclk);
        if (h_pre_irq) irq_cycles++;
      end
    join
    foreach (ahb_ops[i]) if (ahb_ops[i].error) fail("ERROR response to a clear of IRQ_STATUS");
    ahb_release();

    if (search_cands[s] != 8) fail("last candidate beat not taken");
    if (irq_cycles != 1) fail($sformatf("irq high for %0d cycles under a clear in every cycle, expected 1", irq_cycles));
    irq_allowed = 1'b0;
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the clears");
    reg_expect(REG_RESULT_BULK, {8'h00, case_result_bulk[0][23:0]}, 32'hFFFF_FFFF, "RESULT_BULK after the clears");
    reg_expect(REG_STATUS, 32'h0, STATUS_FLAGS, "STATUS after the search");
  endtask

  // Equal powers at zero, then equal non-zero powers within one partition,
  // where the tie rule alone orders its list, then zero powers led by each
  // partition in turn.
  task automatic test_ties();
    int s;
    string zero_cases [4] = '{"zero_part0", "zero_part1", "zero_part2", "zero_part3"};
    test_completion_clear();
    if (case_choice != "") return;
    m_ready_mode = 0;
    load_case(1, "equal_power");
    run_case(1, 1'b0, s);
    check_completion(1);
    foreach (zero_cases[i]) begin
      load_case(i % SLOTS, zero_cases[i]);
      run_case(i % SLOTS, 1'b0, s);
      check_completion(i % SLOTS);
    end
  endtask

  // STATUS read in every cycle while the completion arrives. Busy falls on
  // the AHB side before done is set, by the margin that the interface gives.
  task automatic test_busy_done();
    int s;
    int edges;
    int irq_edge;
    int idle_read;
    int lead;
    bit burst_done;
    load_case(0, case_choice == "" ? "dwell3" : case_choice);
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    run_to_last_beat(0, s);

    ahb_acquire();
    repeat (20) ahb_push(1'b0, REG_STATUS, 32'h0);
    edges = 0;
    irq_edge = -1;
    burst_done = 1'b0;
    fork
      begin
        ahb_execute();
        burst_done = 1'b1;
      end
      begin
        repeat (3) @(posedge hclk);
        take_last_beat();
      end
      while (!burst_done) begin
        @(posedge hclk);
        if (h_pre_irq && irq_edge < 0) irq_edge = edges;
        edges++;
      end
    join

    // read k returns the value of the cycle before edge k + 2 of the burst
    idle_read = -1;
    foreach (ahb_ops[k]) begin
      if (ahb_ops[k].error) fail("ERROR response to a read of STATUS");
      if ((ahb_ops[k].data & STATUS_FLAGS) == 0) begin
        if (idle_read < 0) idle_read = k;
      end else if (idle_read >= 0 || ahb_ops[k].data !== STATUS_BUSY) begin
        fail($sformatf("STATUS read %0d of the burst is %h", k, ahb_ops[k].data));
      end
    end
    ahb_release();
    if (idle_read < 0 || irq_edge < 0) begin
      fail("busy did not fall or irq did not rise within the burst");
    end else begin
      lead = irq_edge - idle_read - 2;
      $display("STATUS.busy reads 0 %0d hclk cycles before irq rises", lead);
      if (lead < 1 || lead > 4) fail("busy and done out of the order that the interface gives");
    end
    check_completion(0);
  endtask

  // several cases one after the other from a single bring-up
  task automatic test_case_sequence(input string names [$]);
    int s;
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    foreach (names[i]) begin
      load_case(i % SLOTS, names[i]);
      run_case(i % SLOTS, 1'b0, s);
      check_completion(i % SLOTS);
    end
  endtask

  task automatic refused_start(input int slot, input logic [11:0] addr1, input logic [31:0] data1,
                               input logic [11:0] addr2, input logic [31:0] data2, input int reason,
                               input string what);
    write_case_parameters(slot);
    reg_write(addr1, data1);
    if (addr2 != REG_ID) reg_write(addr2, data2);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, STATUS_REFUSED | (reason << 8), STATUS_FLAGS | STATUS_REASON, what);
    expect_no_request(150, what);
    reg_write(REG_STATUS, STATUS_REFUSED);
    reg_expect(REG_STATUS, 32'h0, STATUS_FLAGS, {what, ", after its clear"});
  endtask

  task automatic test_grid();
    int s;
    int queued;
    logic [31:0] grid;
    logic [31:0] dwell;
    int largest;
    int floor_segments;
    load_case(0, case_choice == "" ? "grid_max" : case_choice);
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    s = expect_search(0, 1'b1);
    fork
      play_stream(0, s, 0, case_pairs[0] - 1, 1'b0, 1'b1, 1'b0);
      begin
        // a start during the search stays pending, and a second one is refused
        wait_request_taken(s, 1);
        while (setups_done == 0) @(posedge hclk);
        reg_expect(REG_STATUS, STATUS_BUSY, STATUS_FLAGS, "STATUS during the search");
        reg_write(REG_CTRL, 32'h1);
        queued = expect_search(0, 1'b0);
        reg_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, STATUS_FLAGS, "STATUS with a start pending");
        reg_write(REG_CTRL, 32'h1);
        reg_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING | STATUS_REFUSED | (7 << 8), STATUS_FLAGS | STATUS_REASON,
                   "second start while one is pending");
        reg_write(REG_STATUS, STATUS_REFUSED);
        reg_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, STATUS_FLAGS, "STATUS after clearing refused");

        // a start that fails a parameter check gives that reason, not reason 7
        reg_write(REG_MASK, 32'h0);
        reg_write(REG_CTRL, 32'h1);
        reg_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING | STATUS_REFUSED | (4 << 8), STATUS_FLAGS | STATUS_REASON,
                   "start with an empty mask while one is pending");
        reg_write(REG_STATUS, STATUS_REFUSED);

        // new parameters and a CTRL write of 0 reach neither the search nor the pending start
        for (logic [11:0] addr = REG_BULK_DELAY; addr <= REG_REQUANT; addr += 4) begin
          reg_write(addr, setup_value(0, addr) ^ 32'h0000_0303);
        end
        reg_write(REG_CTRL, 32'h0);
        check_rw_registers("parameters written during a search");
        reg_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, STATUS_FLAGS, "STATUS after writes during a search");

        // the sink holds m_axis_tready low from before the last list lands
        @(posedge clk);
        #(CLK_DRIVE);
        m_ready_mode = 2;
        m_axis_tready = 1'b0;
      end
    join

    // the stream waits with the pending start behind it
    begin
      int n = 0;
      while (!m_axis_tvalid && n < 60000) begin
        @(posedge clk);
        n++;
      end
    end
    if (!m_axis_tvalid) fail("no candidate beat");
    for (int n = 0; n < 1500; n++) begin
      @(posedge clk);
      if (req_valid) begin
        fail("request of the pending start while the first candidate beat waits");
        break;
      end
    end
    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, STATUS_FLAGS, "STATUS while the first candidate beat waits");
    if (search_cands[s] != 0) fail($sformatf("%0d candidate beats taken with m_axis_tready low", search_cands[s]));
    m_ready_mode = 0;
    wait_search_done(s);
    check_completion(0, 1'b1);

    // the pending start runs next and is cut short by rst_n
    begin
      int n = 0;
      while (search_req_taken[queued] < 1 && n < 2000) begin
        @(posedge clk);
        n++;
      end
    end
    if (search_req_taken[queued] < 1) fail("the pending start did not send its request");
    reg_expect(REG_STATUS, STATUS_BUSY, STATUS_FLAGS, "STATUS while the pending start runs");
    random_delay(500.0);
    pulse_rst_n(RST_N_MIN + real'($urandom_range(40)));
    wait_crossing_clear();
    reg_expect(REG_STATUS, 32'h0, STATUS_FLAGS, "STATUS after rst_n");
    expect_no_request(300, "after rst_n");

    // refused starts, one reason at a time
    grid = setup_value(0, REG_GRID);
    dwell = setup_value(0, REG_DWELL);
    largest = int'(grid[7:0]) + 15 * int'(grid[15:8]) + LANES - 1;
    floor_segments = (largest + 3 + 31) / 32;
    refused_start(0, REG_GRID, {16'h0, 8'(LANES - 1), 8'd0}, REG_ID, 0, 1, "stride LANES-1");
    refused_start(0, REG_GRID, {16'h0, 8'(LANES), 8'(193 - 15 * LANES - (LANES - 1))}, REG_ID, 0, 2,
                  "largest lag 193");
    refused_start(0, REG_GRID, {16'h0, 8'd12, 8'(194 - 15 * 12 - LANES)}, REG_ID, 0, 2,
                  "largest lag 193 at stride 12");
    refused_start(0, REG_DWELL, {dwell[31:20], 4'(floor_segments - 1), dwell[15:0]}, REG_ID, 0, 3,
                  "warm-up one below the floor");
    refused_start(0, REG_MASK, 32'h0, REG_ID, 0, 4, "empty mask");
    refused_start(0, REG_DWELL, {dwell[31:11], 11'd0}, REG_ID, 0, 5, "dwell 0");
    refused_start(0, REG_DWELL, {dwell[31:11], 11'd1025}, REG_ID, 0, 5, "dwell 1025");
    refused_start(0, REG_LEVELS, 32'h0, REG_ID, 0, 6, "levels 0");
    refused_start(0, REG_LEVELS, 32'h9, REG_ID, 0, 6, "levels 9");
    refused_start(0, REG_GRID, {16'h0, 8'(LANES - 1), 8'd0}, REG_MASK, 32'h0, 1, "stride and mask");
    refused_start(0, REG_MASK, 32'h0, REG_LEVELS, 32'h0, 4, "mask and levels");
    refused_start(0, REG_DWELL, {dwell[31:20], 4'(floor_segments - 1), dwell[15:11], 11'd0}, REG_ID, 0, 3,
                  "warm-up and dwell");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the refused starts");
  endtask

  // A start pending when a search completes is taken only after the
  // completion has been handed over, so irq rises before its request. The
  // pending start then runs to its own completion, which must set done again.
  task automatic run_handover(input int slot);
    int s;
    int queued;
    int setups;
    int request_cycle;
    int irq_cycle;
    m_ready_mode = 0;
    s = expect_search(slot, 1'b1);
    setups = setups_done;
    fork
      play_stream(slot, s, 0, case_pairs[slot] - 1, 1'b0, 1'b1, 1'b0);
    join_none
    wait_request_taken(s, 1);
    while (setups_done == setups) @(posedge hclk);
    reg_write(REG_CTRL, 32'h1);
    queued = expect_search(slot, 1'b1);
    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, STATUS_FLAGS, "STATUS with a start pending");
    wait_search_done(s);

    request_cycle = -1;
    irq_cycle = -1;
    for (int n = 1; n <= 400 && (request_cycle < 0 || irq_cycle < 0); n++) begin
      @(negedge clk);
      if (request_cycle < 0 && req_valid) request_cycle = n;
      if (irq_cycle < 0 && irq === 1'b1) irq_cycle = n;
    end
    $display("after the last candidate beat: irq in cycle %0d, request of the pending start in cycle %0d", irq_cycle,
             request_cycle);
    if (request_cycle < 0) fail("no request from the pending start");
    else if (irq_cycle < 0 || request_cycle < irq_cycle) fail("the pending start sent its request before irq rose");
    check_completion(slot, 1'b1);
    if (search_req_taken[queued] != 1) fail("request of the pending start not taken");
    reg_expect(REG_STATUS, STATUS_BUSY, STATUS_FLAGS, "STATUS while the pending start runs");

    // the pending start's own search
    wait (!player_active);
    extend_deadline(real'(case_pairs[slot]) * 5.0 * clk_period * 2.0);
    play_stream(slot, queued, 0, case_pairs[slot] - 1, 1'b0, 1'b0, 1'b0);
    wait_search_done(queued);
    check_completion(slot);
  endtask

  task automatic test_handover();
    load_case(0, case_choice == "" ? "short" : case_choice);
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    run_handover(0);
  endtask

  task automatic test_backpressure();
    int s;
    load_case(0, case_choice == "" ? "workload" : case_choice);
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    @(posedge clk);
    #(CLK_DRIVE);
    req_ready_mode = 1;
    req_ready = 1'b0;
    m_ready_mode = 1;
    run_case(0, 1'b1, s);
    check_completion(0);
    if (req_stall_cycles < 200 * case_levels[0]) fail($sformatf("requests waited only %0d cycles", req_stall_cycles));
    if (cand_stall_cycles == 0) fail("no candidate beat waited for m_axis_tready");
    if (tusers_on_handshake != case_levels[0]) begin
      fail($sformatf("%0d of %0d requests taken on a pair with tuser", tusers_on_handshake, case_levels[0]));
    end
  endtask

  task automatic test_core_reset();
    int s;
    int fresh;
    int cut;
    bit error;
    load_case(0, case_choice == "" ? "short" : case_choice);
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);

    // abandon a search in its first dwell
    s = expect_search(0, 1'b1);
    cut = case_tuser_pair[0][0] + 50 + int'($urandom_range(300));
    if (cut >= case_pairs[0]) cut = case_pairs[0] - 1;
    fork
      play_stream(0, s, 0, case_pairs[0] - 1, 1'b1, 1'b1, 1'b0);
    join_none
    while (player_index < cut) @(posedge clk);
    reg_expect(REG_STATUS, STATUS_BUSY, STATUS_FLAGS, "STATUS before rst_n");
    random_delay(30.0);
    setup_hold = 1'b1;
    pulse_rst_n(RST_N_MIN + real'($urandom_range(60)), 1'b1, 1'b1);

    // a pair with tuser in the first cycle after the release starts a new run of the case
    fresh = expect_search(0, 1'b1);
    fork
      play_stream(0, fresh, 0, case_pairs[0] - 1, 1'b1, 1'b1, 1'b1);
      begin
        wait_crossing_clear();
        reg_expect(REG_STATUS, 32'h0, STATUS_FLAGS, "STATUS after rst_n");
        check_rw_registers("registers after rst_n");
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after rst_n");
        setup_hold = 1'b0;
      end
    join
    wait_search_done(fresh);
    check_completion(0);

    // abandon a search at every fourth clk edge of one subband sample period
    // (80 cycles) in the middle of its last dwell segment, where the
    // partitions take samples of A and B into their memories; each abandoned
    // search is followed by a checked search from its first pair
    reset_across_sample_period();

    // a start while the crossing is cleared gets the ERROR response and reason 8
    random_delay(20.0);
    fork
      pulse_rst_n(240.0);
      begin
        #120;
        ahb_acquire();
        ahb_push(1'b1, REG_MASK, 32'h0000_5A5A);
        ahb_push(1'b0, REG_CTRL, 32'h0);
        ahb_push(1'b1, REG_CTRL, 32'h1, 3'd0);
        ahb_push(1'b1, REG_CTRL, 32'h1, 3'd2, 2'b00);
        ahb_push(1'b1, REG_CTRL, 32'h1);
        ahb_execute();
        if (ahb_ops[0].error) fail("ERROR response to a MASK write while rst_n is low");
        else shadow_write(REG_MASK, 32'h0000_5A5A);
        if (ahb_ops[1].error) fail("ERROR response to a CTRL read while rst_n is low");
        if (ahb_ops[2].error) fail("ERROR response to a CTRL byte write while rst_n is low");
        if (ahb_ops[3].error) fail("ERROR response to an IDLE transfer to CTRL while rst_n is low");
        if (!ahb_ops[4].error) fail("CTRL start while rst_n is low answered OKAY");
        ahb_release();
      end
    join
    wait_crossing_clear();
    reg_expect(REG_STATUS, STATUS_REFUSED | (8 << 8), STATUS_FLAGS | STATUS_REASON, "start refused while rst_n is low");
    check_rw_registers("registers after the refused start");
    expect_no_request(300, "after the refused start");
    reg_write(REG_STATUS, STATUS_REFUSED);
    reg_expect(REG_STATUS, 32'h0, STATUS_FLAGS, "STATUS after clearing refused");

    // pairs presented while rst_n is low are not taken, so the case runs as from reset
    random_delay(20.0);
    pulse_rst_n_with_pairs(0);
    wait_crossing_clear();
    fresh = expect_search(0, 1'b1);
    play_stream(0, fresh, 0, case_pairs[0] - 1, 1'b0, 1'b1, 1'b0);
    wait_search_done(fresh);
    check_completion(0);

    // starts on the hclk edges around each edge of rst_n
    write_case_parameters(0);
    for (int edge_number = 0; edge_number <= 4; edge_number++) start_near_rst_n(1'b0, edge_number);
    for (int edge_number = 1; edge_number <= 4; edge_number++) start_near_rst_n(1'b1, edge_number);
  endtask

  // Twenty rst_n pulses, 4 clk cycles apart in the phase of the stream, so
  // that one of them falls in every span of 4 or more cycles that repeats
  // each subband sample period, 256 pairs before the last pair of the last
  // dwell. Each pulse abandons a search of slot 0, and checked searches of
  // slot 0 and then slot 1 follow it. The two cases have the same warm-up
  // and dwell and other samples, so that each checked search of slot 0
  // follows a complete search of other samples in the same segment of its
  // window, and a sample kept from that search changes the result.
  task automatic reset_across_sample_period();
    int s;
    int fresh;
    int cut;
    load_case(1, "ties");
    if (setup_value(0, REG_DWELL) != setup_value(1, REG_DWELL)) abort_run("the sample period sweep needs two cases with one warm-up and dwell");
    cut = case_last_pair[0][case_levels[0] - 1] - 256;
    if (cut <= case_setup_pair[0]) abort_run("the last dwell of the case is too short for the sample period sweep");
    for (int phase = 0; phase < 20; phase++) begin
      extend_deadline(real'(cut + case_pairs[0] + case_pairs[1]) * 5.0 * clk_period * 1.5);
      s = expect_search(0, 1'b1);
      player_index = 0;
      fork
        play_stream(0, s, 0, case_pairs[0] - 1, 1'b1, 1'b1, 1'b0);
      join_none
      while (player_index < cut) @(posedge clk);
      repeat (4 * phase) @(posedge clk);
      #(CLK_DRIVE);
      setup_hold = 1'b1;
      pulse_rst_n(RST_N_MIN, 1'b1, 1'b1);
      fresh = expect_search(0, 1'b1);
      fork
        play_stream(0, fresh, 0, case_pairs[0] - 1, 1'b1, 1'b1, 1'b1);
        begin
          wait_crossing_clear();
          setup_hold = 1'b0;
        end
      join
      wait_search_done(fresh);
      check_completion(0);
      run_case(1, 1'b1, s);
      check_completion(1);
    end
    $display("%0d rst_n pulses across one subband sample period of the last dwell", 20);
  endtask

  // One start whose address phase ends on the given hclk edge after an edge
  // of rst_n, edge 0 being the last one before it.
  task automatic start_near_rst_n(input bit rise, input int edge_number);
    int s;
    bit error;
    bit ran;
    bit error_allowed;
    bit okay_allowed;
    real fall_time;
    string what;
    what = $sformatf("start on hclk edge %0d after rst_n %s", edge_number, rise ? "rises" : "falls");
    ahb_acquire();
    ahb_push(1'b1, REG_CTRL, 32'h1);
    if (rise) begin
      @(posedge clk);
      #(CLK_DRIVE);
      rst_n = 1'b0;
      abandon_searches();
      #(RST_N_MIN);
      @(posedge hclk);
      #(HCLK_DRIVE);
      @(posedge clk);
      #(CLK_DRIVE);
      rst_n = 1'b1;
      s = expect_search(0, 1'b0);
      repeat (edge_number - 1) @(posedge hclk);
      #(HCLK_DRIVE);
      ahb_execute(1'b1);
    end else begin
      @(posedge hclk);
      #(HCLK_DRIVE);
      if (edge_number == 0) begin
        fork
          ahb_execute(1'b1);
          begin
            @(posedge hclk);
            @(posedge clk);
            #(CLK_DRIVE);
            rst_n = 1'b0;
            fall_time = $realtime;
          end
        join
      end else begin
        @(posedge clk);
        #(CLK_DRIVE);
        rst_n = 1'b0;
        fall_time = $realtime;
        repeat (edge_number - 1) @(posedge hclk);
        #(HCLK_DRIVE);
        ahb_execute(1'b1);
      end
      abandon_searches();
      do @(posedge clk); while ($realtime + CLK_DRIVE - fall_time < RST_N_MIN);
      #(CLK_DRIVE);
      rst_n = 1'b1;
      s = expect_search(0, 1'b0);
    end
    error = ahb_ops[0].error;
    ahb_release();

    // outcome
    wait_crossing_clear();
    for (int n = 0; n < 300 && search_req_seen[s] == 0; n++) @(posedge clk);
    ran = search_req_seen[s] > 0;
    error_allowed = rise ? edge_number <= 3 : edge_number >= 3;
    okay_allowed = rise ? edge_number >= 3 : edge_number <= 3;
    if (error && !error_allowed) fail({what, ": ERROR response"});
    if (!error && !okay_allowed) fail({what, ": OKAY response"});
    if (ran && (error || !rise)) fail({what, ": a search followed"});
    if (!ran && !error && rise) fail({what, ": no search followed an OKAY response"});
    if (error) begin
      reg_expect(REG_STATUS, STATUS_REFUSED | (8 << 8), STATUS_FLAGS | STATUS_REASON, what);
      reg_write(REG_STATUS, STATUS_REFUSED);
    end else begin
      reg_expect(REG_STATUS, ran ? STATUS_BUSY : 32'h0, STATUS_FLAGS, what);
    end
    if (error) $display("%s: ERROR", what);
    else if (ran) $display("%s: OKAY, search runs", what);
    else $display("%s: OKAY, start cancelled", what);
    if (ran) begin
      pulse_rst_n(RST_N_MIN);
      wait_crossing_clear();
    end
  endtask

  task automatic test_ahb_reset();
    int old_search;
    int new_search;
    int cut;
    load_case(0, case_choice == "" ? "short" : case_choice);
    load_case(1, "mask");
    bring_up();
    reg_write(REG_IRQ_ENABLE, 32'h1);

    old_search = expect_search(0, 1'b0);
    cut = case_tuser_pair[0][0] + 50 + int'($urandom_range(300));
    if (cut >= case_pairs[0]) cut = case_pairs[0] - 1;
    fork
      play_stream(0, old_search, 0, case_pairs[0] - 1, 1'b1, 1'b1, 1'b0);
    join_none
    while (player_index < cut) @(posedge clk);

    // hresetn alone, then a write in the first hclk cycle after its release
    ahb_acquire();
    random_delay(20.0);
    pulse_hresetn(HRESETN_MIN + real'($urandom_range(20)));
    ahb_push(1'b1, REG_IRQ_ENABLE, 32'h1);
    ahb_execute(1'b1);
    if (ahb_ops[0].error) fail("ERROR response to the first write after hresetn");
    else shadow_write(REG_IRQ_ENABLE, 32'h1);
    ahb_release();
    reg_expect(REG_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "write in the first cycle after hresetn");
    shadow_reset();
    shadow_write(REG_IRQ_ENABLE, 32'h1);
    check_rw_registers("registers after hresetn");
    reg_expect(REG_ID, {16'hCAF0, 8'd1, 8'(LANES)}, 32'hFFFF_FFFF, "ID after hresetn");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after hresetn");
    reg_expect(REG_RESULT_BULK, 32'h0, 32'hFFFF_FFFF, "RESULT_BULK after hresetn");
    reg_expect(REG_STATUS, STATUS_BUSY, STATUS_FLAGS, "STATUS after hresetn, search running");

    // a new start waits for the old search
    new_search = expect_search(1, 1'b1);
    program_case(1, 1'b0);
    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, STATUS_FLAGS, "STATUS with the new start pending");
    wait (!player_active);
    wait_search_done(old_search);
    repeat (40) @(posedge hclk);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the search that hresetn cut off");
    reg_expect(REG_RESULT_BULK, 32'h0, 32'hFFFF_FFFF, "RESULT_BULK after the search that hresetn cut off");
    play_stream(1, new_search, case_setup_pair[1] + 1, case_pairs[1] - 1, 1'b1, 1'b0, 1'b0);
    wait_search_done(new_search);
    check_completion(1);
  endtask

  // HRESETN AGAINST THE START REQUEST
  // The AHB side raises a start's request on the second hclk edge after its
  // address phase. The core takes the start when its synchronizer has passed
  // the request on, two clk edges later, before the clear that hresetn sends
  // through the other synchronizer arrives. Near a clk edge either outcome is
  // allowed, as a flip-flop there can take either value.
  localparam real SYNC_WINDOW = 0.2;

  real clk_rise_time;
  int  hresetn_exact;
  int  hresetn_either;

  always @(posedge clk) clk_rise_time = $realtime;

  task automatic clk_edges_since(input real from, output int count, output bit near_edge);
    real since;
    real phase;
    real gap;
    since = clk_rise_time - from;
    count = since > 0.0 ? int'($ceil(since / clk_period)) : 0;
    phase = since - $floor(since / clk_period) * clk_period;
    gap = $realtime - clk_rise_time;
    near_edge = phase < SYNC_WINDOW || clk_period - phase < SYNC_WINDOW ||
                gap < SYNC_WINDOW || clk_period - gap < SYNC_WINDOW;
  endtask

  // one start, one reset pulse at a given time after its address phase
  task automatic sweep_point(input int slot, input bit hclk_reset, input real offset, input int span_cycles);
    int s;
    int edges;
    int request_edges;
    bit near_edge;
    bit taken;
    write_case_parameters(slot);
    s = expect_search(slot, 1'b0);
    edges = ctrl_address_edges;
    request_edges = 0;
    near_edge = 1'b0;
    fork
      reg_write(REG_CTRL, 32'h1);
      begin
        wait (ctrl_address_edges != edges);
        #(offset);
        if (hclk_reset) begin
          clk_edges_since(ctrl_address_time + 2.0 * HCLK_PERIOD, request_edges, near_edge);
          pulse_hresetn(HRESETN_MIN);
        end else begin
          pulse_rst_n(RST_N_MIN);
        end
      end
    join
    repeat (60) @(posedge hclk);
    if (hclk_reset) begin
      if (search_req_seen[s] > 1) fail($sformatf("hresetn %0.2f ns after a start: %0d requests", offset, search_req_seen[s]));
      taken = search_req_seen[s] == 1;
      if (near_edge) begin
        hresetn_either++;
      end else begin
        hresetn_exact++;
        if (taken != (request_edges >= 2)) begin
          fail($sformatf("hresetn %0.2f ns after a start, %0d clk edges after its request: %s", offset, request_edges,
                         taken ? "taken, not cancelled" : "cancelled, not taken"));
        end
      end
      reg_expect(REG_STATUS, taken ? STATUS_BUSY : 32'h0, STATUS_FLAGS,
                 $sformatf("STATUS after hresetn %0.2f ns after a start", offset));
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after hresetn");
      if (search_req_seen[s] == 1) begin
        if (search_req_taken[s] != 1) fail("request after hresetn not taken");
        pulse_rst_n(RST_N_MIN);
        wait_crossing_clear();
      end
    end else begin
      reg_expect(REG_STATUS, 32'h0, STATUS_FLAGS, $sformatf("STATUS after rst_n %0.2f ns after a start", offset));
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after rst_n");
    end
    abandon_searches();

    // the next start still works
    if (hclk_reset) write_case_parameters(slot);
    s = expect_search(slot, 1'b0);
    reg_write(REG_CTRL, 32'h1);
    begin
      int n = 0;
      while (search_req_taken[s] < 1 && n < span_cycles * 3 + 100) begin
        @(posedge clk);
        n++;
      end
    end
    if (search_req_taken[s] != 1) fail($sformatf("no request for a start after the reset at %0.2f ns", offset));
    pulse_rst_n(RST_N_MIN);
    wait_crossing_clear();
  endtask

  task automatic test_reset_sweep();
    int s;
    real span;
    int span_hclk;
    int points;
    real fractions [8] = '{0.04, 0.17, 0.29, 0.41, 0.53, 0.66, 0.78, 0.91};
    hresetn_exact = 0;
    hresetn_either = 0;
    load_case(0, case_choice == "" ? "short" : case_choice);
    bring_up();
    write_case_parameters(0);

    // time from the start's address phase to the request
    s = expect_search(0, 1'b0);
    reg_write(REG_CTRL, 32'h1);
    begin
      int n = 0;
      while (search_req_seen[s] < 1 && n < 1000) begin
        @(posedge clk);
        n++;
      end
    end
    if (search_req_seen[s] < 1) abort_run("no request for the reference start");
    span = req_rise_time - ctrl_address_time;
    span_hclk = int'(span / HCLK_PERIOD) + 2;
    $display("start to request: %0.2f ns, sweeping %0d hclk cycles", span, span_hclk);
    pulse_rst_n(RST_N_MIN);
    wait_crossing_clear();

    points = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int d = 0; d < span_hclk; d++) begin
        foreach (fractions[f]) begin
          real offset;
          offset = (real'(d) + fractions[f]) * HCLK_PERIOD + real'($urandom_range(999)) / 1000.0;
          sweep_point(0, kind == 1, offset, int'(span / clk_period));
          points++;
        end
      end
    end
    $display("%0d reset points swept, hresetn outcome checked exactly at %0d and either allowed at %0d", points,
             hresetn_exact, hresetn_either);
    if (hresetn_exact == 0) fail("no hresetn point away from a clk edge");
  endtask

  task automatic test_both_resets();
    int s;
    real start;
    load_case(0, case_choice == "" ? "short" : case_choice);

    // junk on every input with both resets high, from whatever state the design starts in
    rst_n = 1'b1;
    hresetn = 1'b1;
    junk_on = 1'b1;
    fork
      junk_clk_inputs();
      junk_hclk_inputs();
    join_none
    repeat (40 + $urandom_range(40)) @(posedge hclk);
    random_delay(20.0);

    // both resets at once, each at its minimum length
    junk_on = 1'b0;
    drive_idle_inputs();
    start = $realtime;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #0.05;
    if (req_valid || m_axis_tvalid) fail("req_valid or m_axis_tvalid not low right after both resets");
    if (irq) fail("irq not low right after both resets");
    fork
      begin
        do @(posedge hclk); while ($realtime + HCLK_DRIVE - start < HRESETN_MIN);
        #(HCLK_DRIVE);
        hresetn = 1'b1;
      end
      begin
        do @(posedge clk); while ($realtime + CLK_DRIVE - start < RST_N_MIN);
        #(CLK_DRIVE);
        rst_n = 1'b1;
      end
    join
    monitors_on = 1'b1;
    wait_crossing_clear();
    check_reset_values("after both resets");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    run_case(0, 1'b0, s);
    check_completion(0);
  endtask

  task automatic test_first_cycle();
    int s;
    int second;
    load_case(0, case_choice == "" ? "short" : case_choice);

    // a write in the first hclk cycle after hresetn
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    shadow_reset();
    monitors_on = 1'b1;
    ahb_acquire();
    ahb_push(1'b1, REG_IRQ_ENABLE, 32'h1);
    ahb_execute(1'b1);
    if (ahb_ops[0].error) fail("ERROR response to the first write after hresetn");
    else shadow_write(REG_IRQ_ENABLE, 32'h1);
    ahb_release();
    reg_expect(REG_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "write in the first cycle after hresetn");

    // a pair with tuser and a write in the first cycles after rst_n; the start is
    // followed back to back by new parameters
    repeat (3 + $urandom_range(5)) @(posedge clk);
    s = expect_search(0, 1'b1);
    ahb_acquire();
    #(CLK_DRIVE);
    rst_n = 1'b1;
    fork
      play_stream(0, s, 0, case_pairs[0] - 1, 1'b0, 1'b1, 1'b1, 1'b1);
      begin
        ahb_push(1'b1, REG_MASK, 32'h0000_A5A5);
        ahb_execute(1'b1);
        if (ahb_ops[0].error) fail("ERROR response to the first write after rst_n");
        else shadow_write(REG_MASK, 32'h0000_A5A5);
        ahb_release();
        reg_expect(REG_MASK, 32'h0000_A5A5, 32'hFFFF_FFFF, "write in the first cycle after rst_n");
      end
    join
    wait_search_done(s);
    check_completion(0);

    // the next run of the case stops before its first window; hresetn is released
    // just before the pair with tuser and a write
    second = expect_search(0, 1'b0);
    hold_before_pair = case_tuser_pair[0][0];
    fork
      play_stream(0, second, 0, case_pairs[0] - 1, 1'b1, 1'b1, 1'b0);
    join_none
    wait (player_holding);
    wait_request_taken(second, 1);
    ahb_acquire();
    random_delay(20.0);
    pulse_hresetn(HRESETN_MIN + real'($urandom_range(20)));
    player_resume = 1'b1;
    ahb_push(1'b1, REG_IRQ_ENABLE, 32'h1);
    ahb_execute(1'b1);
    if (ahb_ops[0].error) fail("ERROR response to the first write after hresetn");
    else shadow_write(REG_IRQ_ENABLE, 32'h1);
    ahb_release();
    reg_expect(REG_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "write in the first cycle after hresetn");
    wait (!player_active);
    wait_search_done(second);
    repeat (40) @(posedge hclk);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the search that hresetn cut off");
    reg_expect(REG_RESULT_BULK, 32'h0, 32'hFFFF_FFFF, "RESULT_BULK after hresetn");
    reg_expect(REG_STATUS, 32'h0, STATUS_FLAGS, "STATUS at the end");

    // A write whose address phase falls in hresetn is not taken. A start in
    // the first cycle after it is checked against the reset values, so the
    // stride of 0 refuses it.
    write_case_parameters(0);
    ahb_acquire();
    ahb_push(1'b1, REG_MASK, 32'h0000_00FF);
    ahb_push(1'b1, REG_CTRL, 32'h1);
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b0;
    irq_allowed = 1'b0;
    shadow_reset();
    repeat (2) @(posedge hclk);
    #(HCLK_DRIVE);
    fork
      ahb_execute(1'b1);
      begin
        @(posedge hclk);
        #(HCLK_DRIVE);
        hresetn = 1'b1;
      end
    join
    if (ahb_ops[1].error) fail("ERROR response to a start in the first cycle after hresetn");
    ahb_release();
    reg_expect(REG_STATUS, STATUS_REFUSED | (1 << 8), STATUS_FLAGS | STATUS_REASON, "start in the first cycle after hresetn");
    check_rw_registers("registers after a write in hresetn");
    expect_no_request(300, "after a start in the first cycle after hresetn");
  endtask

  // transfer presented for one cycle, in a form that must not be taken
  task automatic ahb_not_taken(input bit select, input logic [1:0] trans, input bit hold_ready,
                               input logic [11:0] addr, input logic [31:0] data);
    ahb_acquire();
    @(posedge hclk);
    #(HCLK_DRIVE);
    hsel = select;
    htrans = trans;
    haddr = addr;
    hwrite = 1'b1;
    hsize = 3'd2;
    hready_hold = hold_ready;
    @(posedge hclk);
    #(HCLK_DRIVE);
    hready_hold = 1'b0;
    hwdata = data;
    ahb_drive_idle();
    hsel = 1'b0;
    @(posedge hclk);
    #(HCLK_DRIVE);
    hwdata = $urandom;
    ahb_release();
  endtask

  task automatic test_registers();
    int s;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h044, 12'h048, 12'h080,
                                   12'h100, 12'h400, 12'h800, 12'hFFC};
    bring_up();
    check_reset_values("reset values");

    // read-write registers
    foreach (RW_REGS[r]) begin
      foreach (patterns[p]) begin
        reg_write(RW_REGS[r], patterns[p]);
        check_rw_registers($sformatf("after writing %h to %h", patterns[p], RW_REGS[r]));
      end
    end

    // unmapped, read-only and sub-word writes change nothing
    foreach (RW_REGS[r]) reg_write(RW_REGS[r], $urandom);
    foreach (unmapped[u]) begin
      reg_write(unmapped[u], 32'hFFFF_FFFF);
      reg_expect(unmapped[u], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_RESULT_BULK, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ID, {16'hCAF0, 8'd1, 8'(LANES)}, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(REG_RESULT_BULK, 32'h0, 32'hFFFF_FFFF, "RESULT_BULK after a write");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a write");
    check_rw_registers("after unmapped and read-only writes");
    foreach (RW_REGS[r]) begin
      for (int size = 0; size < 8; size++) begin
        if (size != 2) reg_write(RW_REGS[r], ~shadow[RW_REGS[r][5:2]], 3'(size));
      end
    end
    check_rw_registers("after writes with hsize other than 2");

    // haddr[1:0] is ignored, SEQ transfers are taken
    reg_write(REG_MASK | 12'h1, 32'h0000_1357);
    reg_write(REG_GRID | 12'h3, 32'h0000_2468);
    reg_expect(REG_MASK | 12'h2, 32'h0000_1357, 32'hFFFF_FFFF, "MASK through an unaligned address");
    reg_expect(REG_GRID | 12'h1, 32'h0000_2468, 32'hFFFF_FFFF, "GRID through an unaligned address");
    ahb_acquire();
    ahb_push(1'b1, REG_BULK_DELAY, 32'h00AB_CDEF, 3'd2, 2'b10);
    ahb_push(1'b1, REG_MASK, 32'h0000_00F0, 3'd2, 2'b11);
    ahb_push(1'b0, REG_BULK_DELAY, 32'h0, 3'd2, 2'b11);
    ahb_execute();
    if (ahb_ops[2].data !== 32'h00AB_CDEF) fail($sformatf("read in a burst gave %h", ahb_ops[2].data));
    ahb_release();
    shadow_write(REG_BULK_DELAY, 32'h00AB_CDEF);
    shadow_write(REG_MASK, 32'h0000_00F0);
    check_rw_registers("after a burst");

    // back to back on one register, the later write wins and a read right behind sees it
    ahb_acquire();
    ahb_push(1'b1, REG_MASK, 32'h0000_1111);
    ahb_push(1'b1, REG_MASK, 32'h0000_2222);
    ahb_push(1'b0, REG_MASK, 32'h0);
    ahb_execute();
    if (ahb_ops[2].data !== 32'h0000_2222) fail($sformatf("read right behind two writes gave %h", ahb_ops[2].data));
    ahb_release();
    shadow_write(REG_MASK, 32'h0000_2222);

    // transfers that must not be taken
    ahb_not_taken(1'b0, 2'b10, 1'b0, REG_MASK, 32'h0000_0001);
    ahb_not_taken(1'b1, 2'b00, 1'b0, REG_MASK, 32'h0000_0002);
    ahb_not_taken(1'b1, 2'b01, 1'b0, REG_MASK, 32'h0000_0004);
    ahb_not_taken(1'b1, 2'b10, 1'b1, REG_MASK, 32'h0000_0008);
    check_rw_registers("after transfers that are not taken");

    // refused flag and its clear, from parameters that pass every other check
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_BULK_DELAY, 32'h00FF_FF38);
    reg_write(REG_MASK, 32'h0000_8421);
    reg_write(REG_GRID, {16'h0, 8'(LANES + 3), 8'd5});
    reg_write(REG_DWELL, 32'h0007_0002);
    reg_write(REG_LEVELS, 32'h0);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, STATUS_REFUSED | (6 << 8), STATUS_FLAGS | STATUS_REASON, "levels 0");
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a start");
    reg_write(REG_STATUS, 32'hFFFF_FFFB);
    reg_expect(REG_STATUS, STATUS_REFUSED, STATUS_FLAGS, "STATUS written without bit 2");
    reg_write(REG_STATUS, STATUS_REFUSED, 3'd0);
    reg_expect(REG_STATUS, STATUS_REFUSED, STATUS_FLAGS, "STATUS cleared with a byte access");
    reg_write(REG_STATUS, STATUS_REFUSED);
    reg_expect(REG_STATUS, 32'h0, STATUS_FLAGS, "STATUS after clearing refused");
    expect_irq(1'b0, "enable set, done clear");

    // starts: sub-word writes do nothing, a valid one runs, later ones wait or are refused
    case_name[1] = "register start";
    case_levels[1] = 1;
    case_request[1][0] = {24'hFFFF38, 16'h8421, 8'd5, 8'(LANES + 3), 4'd0, 4'd0};
    reg_write(REG_CTRL, 32'h1, 3'd0);
    reg_write(REG_CTRL, 32'h1, 3'd1);
    reg_write(REG_CTRL, 32'h0);
    expect_no_request(200, "after starts that must do nothing");
    reg_expect(REG_STATUS, 32'h0, STATUS_FLAGS, "STATUS after starts that must do nothing");

    // a write ahead of the start in bus order counts for it, one right behind it
    // does not, and a STATUS read right behind it shows the start pending
    s = expect_search(1, 1'b0);
    ahb_acquire();
    ahb_push(1'b1, REG_LEVELS, 32'h1);
    ahb_push(1'b1, REG_CTRL, 32'h1);
    ahb_push(1'b0, REG_STATUS, 32'h0);
    ahb_push(1'b1, REG_MASK, 32'h0);
    ahb_execute();
    foreach (ahb_ops[i]) if (ahb_ops[i].error) fail($sformatf("ERROR response to transfer %0d around a start", i));
    if ((ahb_ops[2].data & STATUS_FLAGS) !== STATUS_PENDING) begin
      fail($sformatf("STATUS right behind a start reads %h", ahb_ops[2].data));
    end
    ahb_release();
    shadow_write(REG_LEVELS, 32'h1);
    shadow_write(REG_MASK, 32'h0);
    wait_clk(200);
    if (search_req_taken[s] != 1) fail("no request after a valid start");
    reg_write(REG_MASK, 32'h0000_8421);
    reg_expect(REG_STATUS, STATUS_BUSY, STATUS_FLAGS, "STATUS during a search");
    reg_write(REG_CTRL, 32'h1);
    void'(expect_search(1, 1'b0));
    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING, STATUS_FLAGS, "STATUS with a start pending");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, STATUS_BUSY | STATUS_PENDING | STATUS_REFUSED | (7 << 8), STATUS_FLAGS | STATUS_REASON,
               "start while one is pending");
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL during a search");
    reg_write(REG_STATUS, STATUS_REFUSED);
    check_rw_registers("registers during a search");

    // rst_n cancels the pending start
    pulse_rst_n(RST_N_MIN);
    wait_crossing_clear();
    reg_expect(REG_STATUS, 32'h0, STATUS_FLAGS, "STATUS after rst_n with a start pending");
    expect_no_request(400, "after rst_n with a start pending");
    check_rw_registers("registers after rst_n");

    // hresetn brings back the reset values
    pulse_hresetn(HRESETN_MIN);
    check_reset_values("after hresetn");
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    hcycle = 0;
    monitors_on = 1'b0;
    junk_on = 1'b0;
    hold_before_pair = -1;
    player_holding = 1'b0;
    player_resume = 1'b0;
    player_stop = 1'b0;
    player_active = 1'b0;
    player_index = 0;
    setups_done = 0;
    setup_hold = 1'b0;
    tusers_on_handshake = 0;
    search_count = 0;
    search_head = 0;
    ahb_locked = 1'b0;
    ahb_in_data = 1'b0;
    ahb_error_seen = 1'b0;
    ctrl_address_edges = 0;
    irq_allowed = 1'b0;
    req_ready_mode = 0;
    m_ready_mode = 0;
    req_waiting = 1'b0;
    req_open = 1'b0;
    cand_waiting = 1'b0;
    cand_open = 1'b0;
    req_stall_cycles = 0;
    cand_stall_cycles = 0;
    pairs_accepted = 0;
    first_pair_cycle = 0;
    last_pair_cycle = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    drive_idle_inputs();
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_choice)) case_choice = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.5;
    void'($urandom(seed));

    // hclk sits off every clk edge and drive point; the seed moves its phase
    hclk_phase = 1.25 * real'(seed % 16) + 0.55 + 0.0073 * real'((seed * 13) % 53);
    $display("test %s, seed %0d, clk %0.3f ns, hclk 20 ns at phase %0.3f ns", test_name, seed, clk_period, hclk_phase);
    clk = 1'b0;
    hclk = 1'b0;
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = 1'b1;
          #(HCLK_PERIOD / 2.0);
          hclk = 1'b0;
          #(HCLK_PERIOD / 2.0);
        end
      end
    join_none
    extend_deadline(2.0e6);

    case (test_name)
      "workload":     test_workload();
      "grid":         test_grid();
      "mask": begin
        if (case_choice == "") test_case_sequence('{"mask", "part0", "strong", "part3"});
        else test_single_case("mask");
      end
      "ties":         test_ties();
      "dwell": begin
        test_busy_done();
        load_case(1, "short");
        run_handover(1);
      end
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "ahb_reset":    test_ahb_reset();
      "reset_sweep":  test_reset_sweep();
      "both_resets":  test_both_resets();
      "first_cycle":  test_first_cycle();
      "registers":    test_registers();
      "handover":     test_handover();
      default:        abort_run({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge hclk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
