// Antares-FBC top-level testbench
`timescale 1ns/1ps

module fbc_tb;

  localparam int LANES = 4;
  localparam int TAPS = 48 * LANES;
  localparam int STIM_MAX = 1 << 18;
  localparam int EXP_MAX = 1 << 17;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] PROBE_LEVEL = 12'h008;
  localparam logic [11:0] WINDOW = 12'h00C;
  localparam logic [11:0] SHIFT = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] RB_ADDR = 12'h018;
  localparam logic [11:0] RB_DATA = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4642_4301;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  // Ports
  logic        core_clk, core_rst_n, hclk, hresetn;
  logic        cnv_rx_valid;
  logic [11:0] cnv_rx_i, cnv_rx_q;
  wire         cnv_tx_valid;
  wire  [11:0] cnv_tx_i, cnv_tx_q;
  wire         rpt_rx_valid;
  wire  [11:0] rpt_rx_i, rpt_rx_q;
  logic        rpt_tx_valid;
  logic [11:0] rpt_tx_i, rpt_tx_q;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize, ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout, ahb_hresp;
  logic        scan_en, test_mode;
  logic [12:0] scan_in;
  wire  [12:0] scan_out;

  fbc dut (
    .cnv_rx_valid(cnv_rx_valid), .cnv_rx_i(cnv_rx_i), .cnv_rx_q(cnv_rx_q),
    .cnv_tx_valid(cnv_tx_valid), .cnv_tx_i(cnv_tx_i), .cnv_tx_q(cnv_tx_q),
    .rpt_rx_valid(rpt_rx_valid), .rpt_rx_i(rpt_rx_i), .rpt_rx_q(rpt_rx_q),
    .rpt_tx_valid(rpt_tx_valid), .rpt_tx_i(rpt_tx_i), .rpt_tx_q(rpt_tx_q),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .hclk(hclk), .hresetn(hresetn),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Run state
  string  test_name;
  real    period_ns;
  longint core_edges = 0;
  longint hclk_edges = 0;
  realtime core_rise_time = -1.0;
  realtime hclk_rise_time = -1.0;
  realtime watchdog_ns = 2.0e6;
  int     errors = 0;
  int     printed = 0;
  bit     mon_on = 0;
  bit     ahb_mon_on = 0;
  bit     done = 0;

  // Core clock from +period_ns, edges counted from 1
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
    #(period_ns / 2.0);
    forever begin
      core_edges = core_edges + 1;
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // Fabric clock at 20 ns, offset so that no edge meets a core edge
  initial begin
    hclk = 1'b0;
    #3.7;
    forever begin
      hclk_edges = hclk_edges + 1;
      hclk_rise_time = $realtime;
      hclk = 1'b1;
      #10.0;
      hclk = 1'b0;
      #10.0;
    end
  end

  // Watchdog
  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns && !done) begin
        $display("[%0.1f ns] %s: watchdog expired at core edge %0d", $realtime, test_name, core_edges);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Reporting
  function automatic string stamp();
    return $sformatf("[%0.1f ns, core edge %0d]", $realtime, core_edges);
  endfunction

  task automatic note(input string text);
    $display("%s %s: %s", stamp(), test_name, text);
  endtask

  task automatic fail(input string text);
    errors = errors + 1;
    printed = printed + 1;
    if (printed <= 12) $display("%s %s: MISMATCH %0d: %s", stamp(), test_name, errors, text);
    if (printed == 12) $display("%s %s: further mismatches are counted, not printed", stamp(), test_name);
    if (printed >= 200) begin
      $display("%s %s: stopping after %0d mismatches", stamp(), test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_run();
    done = 1;
    if (errors == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
    end else begin
      if (wait_state_misses > 3) note($sformatf("%0d transfers had the wrong number of wait states", wait_state_misses));
      note($sformatf("%0d mismatches", errors));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Random data from a fixed-seed xorshift, so every run repeats exactly
  logic [31:0] rng_state;

  function automatic logic [31:0] rng_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic logic [11:0] rand_component();
    int value;
    value = int'(rng_next() % 32'd1601) - 800;
    return value[11:0];
  endfunction

  function automatic logic [23:0] rand_sample();
    logic [11:0] i_part, q_part;
    i_part = rand_component();
    q_part = rand_component();
    return {i_part, q_part};
  endfunction

  function automatic logic [11:0] sat12(input int value);
    if (value > 2047) return 12'h7ff;
    if (value < -2048) return 12'h800;
    return value[11:0];
  endfunction

  // AHB-Lite master

  typedef struct packed {
    logic        sel;
    logic        write;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        err;
    logic        first_err;
    logic [7:0]  waits;
    logic        in_reset;
    logic        bad;
  } xfer_t;

  xfer_t xs [0:15];
  bit    ahb_trace = 0;
  int    wait_state_misses = 0;

  // The bus HREADY of a single-slave system is the slave's own HREADYOUT
  always @(posedge hclk) begin
    #1;
    ahb_hready = ahb_hreadyout;
  end

  // While hresetn is low the slave must show OKAY and ready
  always @(negedge hclk) begin
    if (ahb_mon_on && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("hresetn low but hreadyout=%b hresp=%b", ahb_hreadyout, ahb_hresp));
  end

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  endtask

  task automatic set_xfer(input int index, input bit write, input logic [11:0] addr,
                          input logic [31:0] wdata, input logic [2:0] size = 3'd2,
                          input logic [1:0] trans = NONSEQ, input bit sel = 1'b1,
                          input logic [2:0] burst = 3'd0);
    xs[index].sel = sel;
    xs[index].write = write;
    xs[index].trans = trans;
    xs[index].size = size;
    xs[index].burst = burst;
    xs[index].addr = addr;
    xs[index].wdata = wdata;
  endtask

  function automatic string xfer_text(input int index);
    return $sformatf("%s of 0x%03h (hsize %0d, htrans %0d, hsel %0d)",
                     xs[index].write ? "write" : "read", xs[index].addr, xs[index].size,
                     xs[index].trans, xs[index].sel);
  endfunction

  // One wait state for a taken word write to PROBE_LEVEL, WINDOW or RB_ADDR, none for anything else
  function automatic int expected_waits(input int index);
    if (!xs[index].sel || !xs[index].trans[1] || !xs[index].write || xs[index].in_reset) return 0;
    if (xs[index].size != 3'd2) return 0;
    if (xs[index].addr == PROBE_LEVEL || xs[index].addr == WINDOW || xs[index].addr == RB_ADDR) return 1;
    return 0;
  endfunction

  function automatic string response_text(input int waits, input bit err);
    string outcome;
    if (err) outcome = "ERROR";
    else outcome = "OKAY";
    if (waits == 1) return {"1 wait state then ", outcome};
    return $sformatf("%0d wait states then %s", waits, outcome);
  endfunction

  // Judge the response of xs[index] against the expected one and the wait state rule
  task automatic judge(input int index, input bit error_expected, input string what);
    int waits;
    waits = expected_waits(index);
    if (xs[index].bad) begin
      fail($sformatf("%s%s: response waveform is not AHB-Lite (ERROR without its two cycles, or a wait state after its first cycle)",
                     what, xfer_text(index)));
    end else if (xs[index].err != error_expected) begin
      fail($sformatf("%s%s: got %s, expected %s", what, xfer_text(index), response_text(xs[index].waits, xs[index].err),
                     response_text(waits, error_expected)));
    end else if (xs[index].waits != waits) begin
      // Reported a few times only, so that other mismatches still show
      wait_state_misses = wait_state_misses + 1;
      if (wait_state_misses <= 3)
        fail($sformatf("%s%s: got %s, expected %s (only writes to PROBE_LEVEL, WINDOW and RB_ADDR take one)", what,
                       xfer_text(index), response_text(xs[index].waits, xs[index].err),
                       response_text(waits, error_expected)));
      else errors = errors + 1;
    end
  endtask

  // Run xs[0..count-1] back to back, address phase of one in the data phase of the last
  task automatic ahb_exec(input int count);
    int addr_index, data_index, guard;
    logic ready, resp;
    logic [31:0] rdata;
    for (int i = 0; i < count; i++) begin
      xs[i].rdata = 32'h0;
      xs[i].err = 1'b0;
      xs[i].first_err = 1'b0;
      xs[i].waits = 8'd0;
      xs[i].in_reset = 1'b0;
      xs[i].bad = 1'b0;
    end
    if ($realtime != hclk_rise_time) @(posedge hclk);
    addr_index = 0;
    data_index = -1;
    guard = 0;
    while (addr_index < count || data_index >= 0) begin
      #1;
      if (addr_index < count) begin
        ahb_hsel = xs[addr_index].sel;
        ahb_haddr = xs[addr_index].addr;
        ahb_htrans = xs[addr_index].trans;
        ahb_hwrite = xs[addr_index].write;
        ahb_hsize = xs[addr_index].size;
        ahb_hburst = xs[addr_index].burst;
        ahb_hprot = 4'b0011;
      end else begin
        ahb_idle();
      end
      ahb_hwdata = (data_index >= 0 && xs[data_index].write) ? xs[data_index].wdata : 32'h0;
      @(negedge hclk);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      if (ahb_trace)
        $display("%s AHB data phase of %0d: hreadyout %b hresp %b hrdata %08h", stamp(), data_index, ready, resp,
                 rdata);
      @(posedge hclk);
      if (data_index >= 0) begin
        if (ready !== 1'b1) begin
          // Wait states come first, and an ERROR then has exactly one low cycle with hresp high
          if (xs[data_index].first_err) xs[data_index].bad = 1'b1;
          if (resp === 1'b1) xs[data_index].first_err = 1'b1;
          else if (resp === 1'b0) xs[data_index].waits = xs[data_index].waits + 8'd1;
          else xs[data_index].bad = 1'b1;
        end else begin
          xs[data_index].rdata = rdata;
          xs[data_index].err = resp;
          if (resp !== xs[data_index].first_err) xs[data_index].bad = 1'b1;
          data_index = -1;
        end
      end else if (hresetn && (ready !== 1'b1 || resp !== 1'b0)) begin
        fail($sformatf("response hreadyout=%b hresp=%b with no transfer in its data phase", ready, resp));
      end
      if (ready === 1'b1 && addr_index < count) begin
        xs[addr_index].in_reset = !hresetn;
        data_index = addr_index;
        addr_index = addr_index + 1;
      end
      guard = guard + 1;
      if (guard > 200) begin
        fail("AHB transfer never completed (hreadyout stuck low)");
        break;
      end
    end
  endtask

  // Register operations run in one process, so that every call site stays small
  localparam int OP_RUN = 0;
  localparam int OP_SINGLE = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_READBACK = 3;
  localparam int OP_CHECK_READBACK = 4;
  localparam int OP_WAIT_READY = 5;
  localparam int OP_WAIT_CFG = 6;
  localparam int OP_WAIT_RB = 7;
  localparam int OP_WAITS = 8;

  int          op_code = 0, op_count = 0, op_limit = 0;
  bit          op_write = 0, op_error = 0;
  logic [11:0] op_addr = 0;
  logic [2:0]  op_size = 3'd2;
  logic [31:0] op_value = 0, op_result = 0;
  string       op_what = "";
  longint      op_seq = 0, op_done = 0;
  bit          op_busy = 0;

  task automatic request(input int code, input bit write = 1'b0, input logic [11:0] addr = 12'h0,
                         input logic [31:0] value = 32'h0, input bit error_expected = 1'b0,
                         input string what = "", input int limit = 0, input logic [2:0] size = 3'd2);
    while (op_busy) @(posedge hclk);
    op_busy = 1;
    op_code = code;
    op_write = write;
    op_addr = addr;
    op_value = value;
    op_error = error_expected;
    op_what = what;
    op_limit = limit;
    op_size = size;
    op_seq = op_seq + 1;
    wait (op_done == op_seq);
    op_busy = 0;
  endtask

  // One word transfer through xs[0], checked against the expected response
  task automatic single(input bit write, input logic [11:0] addr, input logic [31:0] value,
                        input logic [2:0] size, input bit error_expected, input string what);
    set_xfer(0, write, addr, value, size);
    ahb_exec(1);
    judge(0, error_expected, what);
  endtask

  task automatic poll_status(input int bit_index, input bit until_value, input int limit, input string what);
    int polls;
    polls = 0;
    forever begin
      single(1'b0, STATUS, 32'h0, 3'd2, 1'b0, "");
      op_result = xs[0].rdata;
      if (bit_index == 0 && op_result[0] && !op_result[1]) break;
      if (bit_index != 0 && op_result[bit_index] == until_value) break;
      polls = polls + 1;
      if (polls >= limit) begin
        fail($sformatf("%s: still not reached after %0d STATUS reads (STATUS 0x%08h)", what, polls, op_result));
        break;
      end
    end
  endtask

  initial begin
    forever begin
      wait (op_seq != op_done);
      case (op_code)
        OP_RUN: ahb_exec(op_count);
        OP_SINGLE: begin
          single(op_write, op_addr, op_value, op_size, op_error, op_what);
          op_result = xs[0].rdata;
        end
        OP_CHECK: begin
          single(1'b0, op_addr, 32'h0, 3'd2, 1'b0, op_what);
          op_result = xs[0].rdata;
          if (op_result !== op_value)
            fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", op_what, op_addr, op_result, op_value));
        end
        OP_READBACK, OP_CHECK_READBACK: begin
          single(1'b1, RB_ADDR, {20'h0, op_addr}, 3'd2, 1'b0, "readback start ");
          poll_status(2, 1'b0, 200, "readback completion");
          if (op_result[3])
            fail($sformatf("readback of address %0d ended with rb_error (STATUS 0x%08h)", op_addr, op_result));
          single(1'b0, RB_DATA, 32'h0, 3'd2, 1'b0, "readback data ");
          op_result = xs[0].rdata;
          if (op_code == OP_CHECK_READBACK && op_result !== op_value)
            fail($sformatf("readback %0d (%s) returned 0x%08h, expected 0x%08h", op_addr, op_what, op_result,
                           op_value));
        end
        OP_WAIT_READY: poll_status(0, 1'b1, op_limit, "core ready with configuration idle");
        OP_WAIT_CFG: poll_status(1, 1'b0, op_limit, "cfg_busy clear");
        OP_WAIT_RB: poll_status(2, 1'b0, op_limit, "rb_busy clear");
        OP_WAITS: begin
          set_xfer(0, op_write, op_addr, op_value);
          ahb_exec(1);
          op_result = xs[0].rdata;
          if (xs[0].bad)
            fail($sformatf("%s, %s: response waveform is not AHB-Lite", op_what, xfer_text(0)));
          else if (xs[0].waits != op_limit || xs[0].err != op_error)
            fail($sformatf("%s, %s: got %s, expected %s", op_what, xfer_text(0),
                           response_text(xs[0].waits, xs[0].err), response_text(op_limit, op_error)));
        end
        default: ;
      endcase
      op_done = op_seq;
    end
  end

  task automatic ahb_run(input int count);
    op_count = count;
    request(OP_RUN);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit error_expected = 1'b0);
    request(OP_SINGLE, 1'b1, addr, data, error_expected);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit error_expected = 1'b0);
    request(OP_SINGLE, 1'b0, addr, 32'h0, error_expected);
    data = op_result;
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    request(OP_CHECK, 1'b0, addr, expected, 1'b0, what);
  endtask

  task automatic wait_ready(input int max_polls = 600);
    request(OP_WAIT_READY, 1'b0, 12'h0, 32'h0, 1'b0, "", max_polls);
  endtask

  task automatic wait_cfg_idle(input int max_polls = 200);
    request(OP_WAIT_CFG, 1'b0, 12'h0, 32'h0, 1'b0, "", max_polls);
  endtask

  task automatic wait_rb_done(output logic [31:0] status, input int max_polls = 200);
    request(OP_WAIT_RB, 1'b0, 12'h0, 32'h0, 1'b0, "", max_polls);
    status = op_result;
  endtask

  task automatic readback(input int address, output logic [31:0] data);
    request(OP_READBACK, 1'b0, address[11:0], 32'h0);
    data = op_result;
  endtask

  task automatic check_readback(input int address, input logic [31:0] expected, input string what);
    request(OP_CHECK_READBACK, 1'b0, address[11:0], expected, 1'b0, what);
  endtask

  // Check the exact wait state count and response of one word transfer
  task automatic check_waits(input bit write, input logic [11:0] addr, input logic [31:0] value,
                             input bit error_expected, input int waits, input string what);
    request(OP_WAITS, write, addr, value, error_expected, what, waits);
  endtask

  task automatic expect_error_write(input logic [11:0] addr, input logic [31:0] value, input logic [2:0] size,
                                    input string what);
    request(OP_SINGLE, 1'b1, addr, value, 1'b1, {what, ": "}, 0, size);
  endtask

  task automatic expect_error_read(input logic [11:0] addr, input logic [2:0] size, input string what);
    request(OP_SINGLE, 1'b0, addr, 32'h0, 1'b1, {what, ": "}, 0, size);
  endtask

  // Check the response of xs[index] after ahb_run: 1 for ERROR, 0 for OKAY
  task automatic expect_resp(input int index, input bit error_expected);
    judge(index, error_expected, "");
  endtask

  function automatic string reg_name(input int index);
    case (index)
      0: return "ID";
      1: return "CTRL";
      2: return "PROBE_LEVEL";
      3: return "WINDOW";
      4: return "SHIFT";
      5: return "STATUS";
      6: return "RB_ADDR";
      default: return "RB_DATA";
    endcase
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      0: return "rx_overrun";
      1: return "tx_overrun";
      2: return "rx_uncancelled";
      3: return "corr_skipped";
      4: return "tx_dropped";
      5: return "windows_done";
      default: return "rx_saturated";
    endcase
  endfunction

  function automatic bit config_write_legal(input logic [11:0] addr, input logic [31:0] value);
    case (addr)
      PROBE_LEVEL: return value[3:0] >= 4 && value[3:0] <= 10;
      WINDOW: return value[4:0] >= 10 && value[4:0] <= 16;
      default: return 1'b1;
    endcase
  endfunction

  // Sample stream driver, one decision per core edge

  typedef struct packed {
    longint      at_edge;
    logic        tx;
    logic        expected;
    logic [23:0] data;
  } shot_t;

  shot_t shots[$];

  // Directed traffic
  bit     traffic_on = 0;
  int     rx_period = 64, rx_period_alt = 64, tx_period = 64, tx_period_alt = 64;
  bit     rx_alt = 0, tx_alt = 0;
  longint rx_next = 0, tx_next = 0;
  longint last_rx_strobe = -1000, last_tx_strobe = -1000;
  bit     expect_accept = 0;
  bit     rx_every = 0, tx_every = 0;
  bit     rx_fixed = 0, tx_fixed = 0;
  logic [23:0] rx_fixed_data = 24'h0, tx_fixed_data = 24'h0;

  // Strobe history by edge modulo 256: strobe, data, output expected, check mode
  bit          rx_hist_v [0:255];
  logic [23:0] rx_hist_d [0:255];
  bit          rx_hist_x [0:255];
  int          rx_hist_mode [0:255];
  bit          tx_hist_v [0:255];
  logic [23:0] tx_hist_d [0:255];
  bit          tx_hist_x [0:255];
  int          tx_hist_mode [0:255];
  int          tx_hist_k [0:255];

  // Output data checks: 0 none, 1 output equals input, 2 transmit with probe 2^(11-k),
  // 3 receive output equals the input less a known estimate, saturated
  int     rx_mode = 0, tx_mode = 0, tx_k = 10;
  int     rx_estimate_i = 0, rx_estimate_q = 0;
  logic [23:0] last_rx_out = 24'h0;
  longint quiet_from = NEVER, quiet_to = NEVER;
  longint rx_checked = 0, tx_checked = 0;
  longint rx_strobes = 0, tx_strobes = 0;
  bit     arm_first = 0;
  longint first_rx_out = -1, first_tx_out = -1;

  // Vector state
  bit          vec_active = 0;
  longint      vec_base = 0;
  longint      vec_end = 0;
  int          stim_ptr = 0;
  int          stim_count = 0, setup_count = 0, exp_rx_count = 0, exp_tx_count = 0;
  int          exp_rx_ptr = 0, exp_tx_ptr = 0;
  longint      vec_rx_ok = 0, vec_tx_ok = 0;
  logic [63:0] stim_mem [0:STIM_MAX-1];
  logic [63:0] setup_mem [0:63];
  logic [63:0] exp_rx_mem [0:EXP_MAX-1];
  logic [63:0] exp_tx_mem [0:EXP_MAX-1];
  logic [31:0] exp_taps_mem [0:TAPS];
  logic [31:0] exp_counters_mem [0:7];
  int          counter_count = 6;
  longint      vec_rx_strobes[$];
  longint      vec_rx_out_edges[$];

  always @(posedge core_clk) begin
    #1;
    drive_inputs(core_edges + 1);
  end

  task automatic drive_inputs(input longint at_edge);
    logic rx_valid, tx_valid, rx_expected, tx_expected;
    logic [23:0] rx_data, tx_data;
    longint rel;
    int slot;
    rx_valid = 0; tx_valid = 0; rx_expected = 0; tx_expected = 0;
    rx_data = 24'h0; tx_data = 24'h0;
    if (vec_active) begin
      rel = at_edge - vec_base;
      if (rel >= 0) begin
        while (stim_ptr < stim_count && longint'(stim_mem[stim_ptr][63:32]) < rel) stim_ptr = stim_ptr + 1;
        while (stim_ptr < stim_count && longint'(stim_mem[stim_ptr][63:32]) == rel) begin
          case (stim_mem[stim_ptr][31:28])
            4'd1: begin rx_valid = 1; rx_data = stim_mem[stim_ptr][23:0]; end
            4'd2: begin tx_valid = 1; tx_data = stim_mem[stim_ptr][23:0]; end
            default: ;
          endcase
          stim_ptr = stim_ptr + 1;
        end
        if (rx_valid) vec_rx_strobes.push_back(rel);
      end
    end else begin
      if (traffic_on && at_edge >= rx_next && rx_period > 0) begin
        rx_valid = 1; rx_data = rx_fixed ? rx_fixed_data : rand_sample(); rx_expected = expect_accept;
        rx_next = at_edge + (rx_alt ? rx_period_alt : rx_period);
        rx_alt = !rx_alt;
      end
      if (traffic_on && at_edge >= tx_next && tx_period > 0) begin
        tx_valid = 1; tx_data = tx_fixed ? tx_fixed_data : rand_sample(); tx_expected = expect_accept;
        tx_next = at_edge + (tx_alt ? tx_period_alt : tx_period);
        tx_alt = !tx_alt;
      end
      if (rx_every) begin
        rx_valid = 1; rx_expected = 0;
        rx_data = {at_edge[11:0] ^ 12'h5a3, at_edge[11:0]};
      end
      if (tx_every) begin
        tx_valid = 1; tx_expected = 0;
        tx_data = {at_edge[11:0] ^ 12'h0f0, ~at_edge[11:0] & 12'h3ff};
      end
      for (int i = shots.size() - 1; i >= 0; i--) begin
        if (shots[i].at_edge == at_edge) begin
          if (shots[i].tx) begin tx_valid = 1; tx_data = shots[i].data; tx_expected = shots[i].expected; end
          else begin rx_valid = 1; rx_data = shots[i].data; rx_expected = shots[i].expected; end
        end
        if (shots[i].at_edge <= at_edge) shots.delete(i);
      end
    end
    cnv_rx_valid = rx_valid;
    cnv_rx_i = rx_data[23:12];
    cnv_rx_q = rx_data[11:0];
    rpt_tx_valid = tx_valid;
    rpt_tx_i = tx_data[23:12];
    rpt_tx_q = tx_data[11:0];
    slot = int'(at_edge % 256);
    rx_hist_v[slot] = rx_valid;
    rx_hist_d[slot] = rx_data;
    rx_hist_x[slot] = rx_valid && rx_expected;
    tx_hist_v[slot] = tx_valid;
    tx_hist_d[slot] = tx_data;
    tx_hist_x[slot] = tx_valid && tx_expected;
    if (rx_valid) last_rx_strobe = at_edge;
    if (tx_valid) last_tx_strobe = at_edge;
    rx_strobes = rx_strobes + longint'(rx_valid);
    tx_strobes = tx_strobes + longint'(tx_valid);
  endtask

  task automatic add_shot(input longint at_edge, input bit tx, input bit expected, input logic [23:0] data);
    shot_t shot;
    shot.at_edge = at_edge;
    shot.tx = tx;
    shot.expected = expected;
    shot.data = data;
    shots.push_back(shot);
  endtask

  // Start directed traffic, keeping 64 edges after the last strobe of each stream
  task automatic start_traffic(input int rx_p, input int rx_p_alt, input int tx_p, input int tx_p_alt,
                               input int tx_offset);
    longint first;
    rx_period = rx_p; rx_period_alt = rx_p_alt;
    tx_period = tx_p; tx_period_alt = tx_p_alt;
    first = core_edges + 4;
    if (first < last_rx_strobe + 70) first = last_rx_strobe + 70;
    if (first < last_tx_strobe + 70 - tx_offset) first = last_tx_strobe + 70 - tx_offset;
    rx_next = first;
    tx_next = first + tx_offset;
    traffic_on = 1;
  endtask

  // Return at the core edge that samples a receive strobe
  task automatic wait_rx_strobe();
    int guard;
    guard = 0;
    do begin
      @(posedge core_clk);
      guard = guard + 1;
    end while (!rx_hist_v[int'(core_edges % 256)] && guard < 1000);
    if (guard >= 1000) fail("no receive strobe within 1000 edges");
  endtask

  task automatic wait_slots(input int count);
    for (int i = 0; i < count; i++) wait_rx_strobe();
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // After a configuration change, stop checking the probe until the change is
  // surely applied: its crossing bound, then the next slot start
  task automatic settle_tx(input int mode, input int k, input real bound_ns);
    realtime deadline;
    tx_mode = 0;
    deadline = $realtime + bound_ns;
    while ($realtime < deadline) @(posedge core_clk);
    wait_rx_strobe();
    tx_mode = mode;
    tx_k = k;
  endtask

  // Output checks, one per core edge at the falling edge

  // Output ports may change only at a core_clk rising edge
  always @(cnv_tx_valid or cnv_tx_i or cnv_tx_q or rpt_rx_valid or rpt_rx_i or rpt_rx_q) begin
    if (mon_on && $realtime != core_rise_time)
      fail($sformatf("core output changed between core_clk edges (%0.3f ns after the edge at %0.3f ns)",
                     $realtime - core_rise_time, core_rise_time));
  end

  always @(negedge core_clk) begin
    if (mon_on) check_edge(core_edges);
  end

  task automatic check_edge(input longint at_edge);
    int slot;
    slot = int'(at_edge % 256);
    rx_hist_mode[slot] = rx_mode;
    tx_hist_mode[slot] = tx_mode;
    tx_hist_k[slot] = tx_k;
    if (!rpt_rx_valid && (rpt_rx_i !== 12'h0 || rpt_rx_q !== 12'h0))
      fail($sformatf("rpt_rx data %03h %03h while rpt_rx_valid is low", rpt_rx_i, rpt_rx_q));
    if (!cnv_tx_valid && (cnv_tx_i !== 12'h0 || cnv_tx_q !== 12'h0))
      fail($sformatf("cnv_tx data %03h %03h while cnv_tx_valid is low", cnv_tx_i, cnv_tx_q));
    if (test_mode === 1'b0 && scan_out !== 13'h0) fail($sformatf("scan_out = %04h in functional mode", scan_out));
    if (rpt_rx_valid !== 1'b0 && rpt_rx_valid !== 1'b1) fail("rpt_rx_valid unknown");
    if (cnv_tx_valid !== 1'b0 && cnv_tx_valid !== 1'b1) fail("cnv_tx_valid unknown");
    if (at_edge >= quiet_from && at_edge <= quiet_to && (rpt_rx_valid || cnv_tx_valid))
      fail($sformatf("output valid (rpt_rx %b, cnv_tx %b) loaded at edge %0d where outputs must be clear",
                     rpt_rx_valid, cnv_tx_valid, at_edge));
    if (vec_active) check_vectors(at_edge - vec_base);
    else check_directed(at_edge);
  endtask

  task automatic check_directed(input longint at_edge);
    int tx_slot, rx_slot, amplitude;
    logic [23:0] tx_in, rx_in;
    bit match;
    tx_slot = int'((at_edge - 1) % 256);
    rx_slot = int'((at_edge - 2) % 256);
    tx_in = tx_hist_d[tx_slot];
    rx_in = rx_hist_d[rx_slot];

    // Transmit: loads at t + 1
    if (cnv_tx_valid) begin
      if (!tx_hist_v[tx_slot]) begin
        fail($sformatf("cnv_tx_valid loaded at edge %0d with no transmit strobe at edge %0d", at_edge, at_edge - 1));
      end else begin
        case (tx_hist_mode[tx_slot])
          1: if ({cnv_tx_i, cnv_tx_q} !== tx_in)
               fail($sformatf("edge %0d: cnv_tx %03h %03h, expected the input %03h %03h (probe off)",
                              at_edge, cnv_tx_i, cnv_tx_q, tx_in[23:12], tx_in[11:0]));
          2: begin
            amplitude = 1 << (11 - tx_hist_k[tx_slot]);
            match = (cnv_tx_i == sat12($signed(tx_in[23:12]) + amplitude) ||
                     cnv_tx_i == sat12($signed(tx_in[23:12]) - amplitude)) &&
                    (cnv_tx_q == sat12($signed(tx_in[11:0]) + amplitude) ||
                     cnv_tx_q == sat12($signed(tx_in[11:0]) - amplitude));
            if (!match)
              fail($sformatf("edge %0d: cnv_tx %03h %03h for input %03h %03h is not the input plus or minus %0d (k = %0d)",
                             at_edge, cnv_tx_i, cnv_tx_q, tx_in[23:12], tx_in[11:0], amplitude, tx_hist_k[tx_slot]));
          end
          default: ;
        endcase
        tx_checked = tx_checked + 1;
      end
      if (arm_first && first_tx_out < 0) begin
        first_tx_out = at_edge;
        tx_every = 0;
      end
    end else if (tx_hist_x[tx_slot]) begin
      fail($sformatf("transmit strobe at edge %0d gave no cnv_tx output at edge %0d", at_edge - 1, at_edge));
    end

    // Receive: loads at t + 2
    if (rpt_rx_valid) begin
      if (!rx_hist_v[rx_slot]) begin
        fail($sformatf("rpt_rx_valid loaded at edge %0d with no receive strobe at edge %0d", at_edge, at_edge - 2));
      end else begin
        if (rx_hist_mode[rx_slot] == 1 && {rpt_rx_i, rpt_rx_q} !== rx_in)
          fail($sformatf("edge %0d: rpt_rx %03h %03h, expected the input %03h %03h (all taps zero)",
                         at_edge, rpt_rx_i, rpt_rx_q, rx_in[23:12], rx_in[11:0]));
        if (rx_hist_mode[rx_slot] == 3 &&
            ({rpt_rx_i, rpt_rx_q} !== {sat12(int'($signed(rx_in[23:12])) - rx_estimate_i),
                                       sat12(int'($signed(rx_in[11:0])) - rx_estimate_q)}))
          fail($sformatf("edge %0d: rpt_rx %03h %03h for input %03h %03h, expected the input less the estimate %0d %0d",
                         at_edge, rpt_rx_i, rpt_rx_q, rx_in[23:12], rx_in[11:0], rx_estimate_i, rx_estimate_q));
        last_rx_out = {rpt_rx_i, rpt_rx_q};
        rx_checked = rx_checked + 1;
      end
      if (arm_first && first_rx_out < 0) begin
        first_rx_out = at_edge;
        rx_every = 0;
      end
    end else if (rx_hist_x[rx_slot]) begin
      fail($sformatf("receive strobe at edge %0d gave no rpt_rx output at edge %0d", at_edge - 2, at_edge));
    end
  endtask

  task automatic check_vectors(input longint rel);
    logic [63:0] word;
    if (rel < 0) begin
      if (rpt_rx_valid || cnv_tx_valid) fail($sformatf("output valid before edge 0 (relative edge %0d)", rel));
      return;
    end

    // Receive output
    while (exp_rx_ptr < exp_rx_count && longint'(exp_rx_mem[exp_rx_ptr][63:32]) < rel) begin
      word = exp_rx_mem[exp_rx_ptr];
      fail($sformatf("edge %0d: expected rpt_rx %03h %03h, no output", word[63:32], word[23:12], word[11:0]));
      exp_rx_ptr = exp_rx_ptr + 1;
    end
    if (rpt_rx_valid) begin
      vec_rx_out_edges.push_back(rel);
      if (exp_rx_ptr < exp_rx_count && longint'(exp_rx_mem[exp_rx_ptr][63:32]) == rel) begin
        word = exp_rx_mem[exp_rx_ptr];
        if ({rpt_rx_i, rpt_rx_q} !== word[23:0])
          fail($sformatf("edge %0d: rpt_rx %03h %03h, expected %03h %03h (output %0d)", rel, rpt_rx_i, rpt_rx_q,
                         word[23:12], word[11:0], exp_rx_ptr));
        else vec_rx_ok = vec_rx_ok + 1;
        exp_rx_ptr = exp_rx_ptr + 1;
      end else begin
        fail($sformatf("edge %0d: unexpected rpt_rx %03h %03h (next expected at edge %0d)", rel, rpt_rx_i, rpt_rx_q,
                       exp_rx_ptr < exp_rx_count ? longint'(exp_rx_mem[exp_rx_ptr][63:32]) : -1));
      end
    end

    // Transmit output
    while (exp_tx_ptr < exp_tx_count && longint'(exp_tx_mem[exp_tx_ptr][63:32]) < rel) begin
      word = exp_tx_mem[exp_tx_ptr];
      fail($sformatf("edge %0d: expected cnv_tx %03h %03h, no output", word[63:32], word[23:12], word[11:0]));
      exp_tx_ptr = exp_tx_ptr + 1;
    end
    if (cnv_tx_valid) begin
      if (exp_tx_ptr < exp_tx_count && longint'(exp_tx_mem[exp_tx_ptr][63:32]) == rel) begin
        word = exp_tx_mem[exp_tx_ptr];
        if ({cnv_tx_i, cnv_tx_q} !== word[23:0])
          fail($sformatf("edge %0d: cnv_tx %03h %03h, expected %03h %03h (output %0d)", rel, cnv_tx_i, cnv_tx_q,
                         word[23:12], word[11:0], exp_tx_ptr));
        else vec_tx_ok = vec_tx_ok + 1;
        exp_tx_ptr = exp_tx_ptr + 1;
      end else begin
        fail($sformatf("edge %0d: unexpected cnv_tx %03h %03h (next expected at edge %0d)", rel, cnv_tx_i, cnv_tx_q,
                       exp_tx_ptr < exp_tx_count ? longint'(exp_tx_mem[exp_tx_ptr][63:32]) : -1));
      end
    end
  endtask

  // Resets

  task automatic quiet_inputs();
    traffic_on = 0;
    rx_every = 0;
    tx_every = 0;
    shots.delete();
  endtask

  // Core reset pulses shorter than 100 ns are not seen by the fabric domain
  realtime core_reset_at = 0.0;
  bit      short_reset = 0;

  always @(posedge core_rst_n) begin
    if (!short_reset && $realtime - core_reset_at < 100.0)
      fail($sformatf("bench drove a core_rst_n pulse of %0.1f ns, below the 100 ns minimum",
                     $realtime - core_reset_at));
  end

  // Both resets asserted, then released on their own clock edges
  task automatic reset_both(input bit release_fabric = 1'b1);
    core_rst_n = 1'b0;
    core_reset_at = $realtime;
    hresetn = 1'b0;
    quiet_inputs();
    repeat (8) @(posedge hclk);
    mon_on = 1;
    ahb_mon_on = 1;
    @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    if (release_fabric) begin
      @(posedge hclk);
      #1 hresetn = 1'b1;
    end
  endtask

  // Assert core_rst_n at offset_ns after a core edge; returns the edge before the assertion
  task automatic assert_core_reset(input real offset_ns, output longint before_edge);
    @(posedge core_clk);
    before_edge = core_edges;
    #(offset_ns);
    core_rst_n = 1'b0;
    core_reset_at = $realtime;
    expect_accept = 0;
    // The strobe already driven for the next edge meets a reset in progress
    rx_hist_x[int'((before_edge + 1) % 256)] = 0;
    tx_hist_x[int'((before_edge + 1) % 256)] = 0;
    quiet_from = before_edge + 3;
    quiet_to = NEVER;
  endtask

  // Vector runs

  task automatic open_or_die(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      note($sformatf("cannot open %s", path));
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(fd);
  endtask

  task automatic load_vectors(input string dir);
    open_or_die({dir, "/setup.hex"});
    open_or_die({dir, "/stim.hex"});
    open_or_die({dir, "/exp_rx.hex"});
    open_or_die({dir, "/exp_tx.hex"});
    open_or_die({dir, "/exp_taps.hex"});
    open_or_die({dir, "/exp_counters.hex"});
    for (int i = 0; i < 64; i++) setup_mem[i] = 64'h0;
    for (int i = 0; i < STIM_MAX; i++) stim_mem[i] = 64'h0;
    for (int i = 0; i < EXP_MAX; i++) begin exp_rx_mem[i] = 64'h0; exp_tx_mem[i] = 64'h0; end
    for (int i = 0; i <= TAPS; i++) exp_taps_mem[i] = 32'h0;
    for (int i = 0; i <= 7; i++) exp_counters_mem[i] = 32'h0;
    $readmemh({dir, "/setup.hex"}, setup_mem);
    $readmemh({dir, "/stim.hex"}, stim_mem);
    $readmemh({dir, "/exp_rx.hex"}, exp_rx_mem);
    $readmemh({dir, "/exp_tx.hex"}, exp_tx_mem);
    $readmemh({dir, "/exp_taps.hex"}, exp_taps_mem);
    $readmemh({dir, "/exp_counters.hex"}, exp_counters_mem);
    setup_count = -1;
    for (int i = 0; i < 64; i++) if (setup_mem[i] == '1) begin setup_count = i; break; end
    stim_count = -1;
    for (int i = 0; i < STIM_MAX; i++) if (stim_mem[i] == '1) begin stim_count = i; break; end
    exp_rx_count = -1;
    for (int i = 0; i < EXP_MAX; i++) if (exp_rx_mem[i] == '1) begin exp_rx_count = i; break; end
    exp_tx_count = -1;
    for (int i = 0; i < EXP_MAX; i++) if (exp_tx_mem[i] == '1) begin exp_tx_count = i; break; end

    // Cases older than rx_saturated hold six counters, newer ones seven
    counter_count = (exp_counters_mem[6] == '1) ? 6 : 7;
    if (setup_count < 0 || stim_count < 1 || exp_rx_count < 0 || exp_tx_count < 0 ||
        exp_taps_mem[TAPS] != '1 || exp_counters_mem[counter_count] != '1) begin
      note("vector files lack their terminator word or hold too many words");
      $display("BENCH FAIL");
      $finish;
    end
    if (stim_mem[stim_count - 1][31:28] != 4'd0) begin
      note("stim.hex does not end with an end-of-run word");
      $display("BENCH FAIL");
      $finish;
    end
    vec_end = longint'(stim_mem[stim_count - 1][63:32]);
    note($sformatf("loaded %s: %0d setup writes, %0d stimulus words, %0d rpt_rx and %0d cnv_tx outputs, end at edge %0d",
                   dir, setup_count, stim_count, exp_rx_count, exp_tx_count, vec_end));
  endtask

  // Register writes of the stimulus, each started at the first hclk edge after its core edge
  bit vec_writer_done = 0;

  task automatic vec_writer();
    logic [11:0] addr;
    logic [31:0] value;
    int writes, reads;
    longint at_edge;
    writes = 0;
    reads = 0;
    for (int i = 0; i < stim_count; i++) begin
      if (stim_mem[i][31:28] == 4'd3) begin
        while (core_edges < vec_base + longint'(stim_mem[i][63:32])) @(posedge core_clk);
        addr = {6'd0, stim_mem[i][27:24], 2'd0};
        value = {8'd0, stim_mem[i][23:0]};
        reg_write(addr, value, !config_write_legal(addr, value));
        writes = writes + 1;
      end

      // Counter read, which the model expects to be served in the slot it starts in
      if (stim_mem[i][31:28] == 4'd4) begin
        at_edge = vec_base + longint'(stim_mem[i][63:32]);
        while (core_edges < at_edge) @(posedge core_clk);
        if (core_edges != at_edge)
          fail($sformatf("counter read of edge %0d started %0d edges late", at_edge - vec_base, core_edges - at_edge));
        check_readback(256 + int'(stim_mem[i][27:24]), {8'd0, stim_mem[i][23:0]},
                       $sformatf("%s read at edge %0d", counter_name(int'(stim_mem[i][27:24])), at_edge - vec_base));
        reads = reads + 1;
      end
    end
    if (writes > 0) note($sformatf("%0d register writes made during the run", writes));
    if (reads > 0) note($sformatf("%0d counter reads made during the run", reads));
    vec_writer_done = 1;
  endtask

  task automatic run_vectors(input string name);
    string dir;
    logic [11:0] addr;
    logic [31:0] value;
    longint next_note, slot_min, latency, latency_min, latency_max;
    int strobe_index;
    if (!$value$plusargs("cases=%s", dir)) dir = "tests/cases";
    dir = {dir, "/", name};

    // Clear what an earlier case of the same run left
    vec_active = 0;
    stim_ptr = 0;
    exp_rx_ptr = 0;
    exp_tx_ptr = 0;
    vec_rx_ok = 0;
    vec_tx_ok = 0;
    vec_writer_done = 0;
    vec_rx_strobes.delete();
    vec_rx_out_edges.delete();

    load_vectors(dir);
    watchdog_ns = $realtime + 1.0e5 + (real'(vec_end) * period_ns * 1.3) + 1.0e6;

    note("phase reset and setup");
    reset_both();
    for (int i = 0; i < setup_count; i++) begin
      addr = {6'd0, setup_mem[i][27:24], 2'd0};
      value = {8'd0, setup_mem[i][23:0]};
      reg_write(addr, value, !config_write_legal(addr, value));
    end
    wait_ready();
    repeat (32) @(posedge core_clk);
    vec_base = core_edges + 1;
    stim_ptr = 0;
    vec_active = 1;
    fork
      vec_writer();
    join_none

    note($sformatf("phase stream, edge 0 at %0.1f ns", $realtime + period_ns));
    next_note = 50000;
    while (core_edges < vec_base + vec_end) begin
      @(posedge core_clk);
      if (core_edges - vec_base >= next_note) begin
        note($sformatf("edge %0d of %0d: %0d rpt_rx and %0d cnv_tx samples compared", core_edges - vec_base,
                       vec_end, vec_rx_ok, vec_tx_ok));
        next_note = next_note + 50000;
      end
    end
    repeat (3) @(posedge core_clk);
    while (!vec_writer_done) @(posedge core_clk);
    if (exp_rx_ptr != exp_rx_count)
      fail($sformatf("%0d expected rpt_rx outputs not seen by the end edge (first at edge %0d)",
                     exp_rx_count - exp_rx_ptr, exp_rx_mem[exp_rx_ptr][63:32]));
    if (exp_tx_ptr != exp_tx_count)
      fail($sformatf("%0d expected cnv_tx outputs not seen by the end edge (first at edge %0d)",
                     exp_tx_count - exp_tx_ptr, exp_tx_mem[exp_tx_ptr][63:32]));
    note($sformatf("stream done: %0d of %0d rpt_rx and %0d of %0d cnv_tx samples matched", vec_rx_ok, exp_rx_count,
                   vec_tx_ok, exp_tx_count));

    note("phase readback of taps and counters");
    for (int a = 0; a < TAPS; a++) begin
      readback(a, value);
      if (value !== exp_taps_mem[a])
        fail($sformatf("tap %0d (lane %0d, index %0d) reads Q %04h I %04h, expected Q %04h I %04h", a, a / 48, a % 48,
                       value[31:16], value[15:0], exp_taps_mem[a][31:16], exp_taps_mem[a][15:0]));
    end
    for (int c = 0; c < counter_count; c++) begin
      readback(256 + c, value);
      if (value !== exp_counters_mem[c])
        fail($sformatf("counter %s reads %0d, expected %0d", counter_name(c), value, exp_counters_mem[c]));
    end
    note($sformatf("readback done: %0d taps and %0d counters compared", TAPS, counter_count));

    // Throughput and latency from what was observed
    if (name == "workload") begin
      if (vec_rx_out_edges.size() != vec_rx_strobes.size() || vec_rx_strobes.size() < 2) begin
        fail($sformatf("workload: %0d receive strobes but %0d rpt_rx outputs, so no throughput figure",
                       vec_rx_strobes.size(), vec_rx_out_edges.size()));
      end else begin
        slot_min = NEVER;
        latency_min = NEVER;
        latency_max = -1;
        for (int i = 0; i < vec_rx_strobes.size(); i++) begin
          latency = vec_rx_out_edges[i] + 1 - vec_rx_strobes[i];
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (i > 0 && vec_rx_strobes[i] - vec_rx_strobes[i - 1] < slot_min)
            slot_min = vec_rx_strobes[i] - vec_rx_strobes[i - 1];
        end
        if (latency_min != latency_max)
          fail($sformatf("receive latency varies from %0d to %0d cycles", latency_min, latency_max));
        note($sformatf("%0d receive samples, every one accepted and answered", vec_rx_strobes.size()));
        $display("FIGURE slot_cycles %0d", slot_min);
        $display("FIGURE rx_latency_cycles %0d", latency_max);
      end
    end
  endtask

  // Directed run: idle

  task automatic test_idle();
    logic [31:0] status;
    note("phase reset and configuration (cancel, adapt and probe enabled)");
    reset_both();
    reg_write(CTRL, 32'h7);
    wait_ready();
    quiet_from = core_edges + 1;
    quiet_to = NEVER;
    note("phase idle: no strobes, AHB quiet for 20000 core cycles");
    for (int i = 0; i < 4; i++) begin
      wait_edges(5000);
      note($sformatf("%0d quiet core cycles, outputs clear", (i + 1) * 5000));
    end
    reg_read(STATUS, status);
    if (status !== 32'h1) fail($sformatf("STATUS after the idle stretch is 0x%08h, expected 0x00000001", status));
  endtask

  // Directed run: registers

  task automatic check_all_regs(input logic [31:0] ctrl, input logic [31:0] level, input logic [31:0] window,
                                input logic [31:0] shift, input string what);
    check_reg(ID, ID_VALUE, what);
    check_reg(CTRL, ctrl, what);
    check_reg(PROBE_LEVEL, level, what);
    check_reg(WINDOW, window, what);
    check_reg(SHIFT, shift, what);
  endtask

  task automatic test_registers();
    logic [31:0] value, status;
    logic [11:0] bad_offsets [0:6];
    longint t;

    // Reset values, first read in the first cycle after hresetn rises
    note("phase reset values");
    reset_both(1'b0);
    @(posedge hclk);
    fork
      #1 hresetn = 1'b1;
    join_none
    set_xfer(0, 1'b0, ID, 32'h0);
    set_xfer(1, 1'b0, CTRL, 32'h0);
    ahb_run(2);
    expect_resp(0, 1'b0);
    expect_resp(1, 1'b0);
    if (xs[0].rdata !== ID_VALUE) fail($sformatf("ID read in the first cycle after hresetn: 0x%08h", xs[0].rdata));
    if (xs[1].rdata !== 32'h0) fail($sformatf("CTRL after reset: 0x%08h", xs[1].rdata));
    check_all_regs(0, 10, 10, 12, "reset value");
    reg_read(STATUS, status);
    if ((status & 32'hffff_fffd) !== 32'h0)
      fail($sformatf("STATUS right after reset is 0x%08h: core_ready, rb_busy and rb_error must be 0", status));
    check_reg(RB_ADDR, 0, "reset value");
    check_reg(RB_DATA, 0, "reset value");
    note("phase RB_ADDR while the core is not ready");
    reg_write(RB_ADDR, 32'd3, 1'b1);
    reg_read(STATUS, status);
    if (status[0] || status[2]) fail($sformatf("STATUS 0x%08h: core still clearing, so core_ready and rb_busy must be 0", status));
    check_reg(RB_ADDR, 0, "refused RB_ADDR write");
    wait_ready();
    check_reg(STATUS, 32'h1, "STATUS of an idle ready core");

    note("phase read and write, unused bits");
    reg_write(CTRL, 32'h5);              check_reg(CTRL, 32'h5, "CTRL");
    reg_write(CTRL, 32'hffff_fffa);      check_reg(CTRL, 32'h2, "CTRL unused bits");
    reg_write(CTRL, 32'hffff_ffff);      check_reg(CTRL, 32'h7, "CTRL unused bits");
    reg_write(CTRL, 32'h0);              check_reg(CTRL, 32'h0, "CTRL");
    reg_write(PROBE_LEVEL, 32'h4);       check_reg(PROBE_LEVEL, 32'h4, "PROBE_LEVEL");
    reg_write(PROBE_LEVEL, 32'ha);       check_reg(PROBE_LEVEL, 32'ha, "PROBE_LEVEL");
    reg_write(PROBE_LEVEL, 32'hffff_fff7); check_reg(PROBE_LEVEL, 32'h7, "PROBE_LEVEL unused bits");
    reg_write(WINDOW, 32'h10);           check_reg(WINDOW, 32'h10, "WINDOW");
    reg_write(WINDOW, 32'ha);            check_reg(WINDOW, 32'ha, "WINDOW");
    reg_write(WINDOW, 32'hffff_ffec);    check_reg(WINDOW, 32'hc, "WINDOW unused bits");
    reg_write(SHIFT, 32'h0);             check_reg(SHIFT, 32'h0, "SHIFT");
    reg_write(SHIFT, 32'h1f);            check_reg(SHIFT, 32'h1f, "SHIFT");
    reg_write(SHIFT, 32'hffff_ffe5);     check_reg(SHIFT, 32'h5, "SHIFT unused bits");
    reg_write(SHIFT, 32'h20);            check_reg(SHIFT, 32'h0, "SHIFT unused bits");

    // Write then read in back-to-back transfers
    set_xfer(0, 1'b1, CTRL, 32'h3);
    set_xfer(1, 1'b0, CTRL, 32'h0);
    set_xfer(2, 1'b1, SHIFT, 32'h9);
    set_xfer(3, 1'b0, SHIFT, 32'h0);
    ahb_run(4);
    for (int i = 0; i < 4; i++) expect_resp(i, 1'b0);
    if (xs[1].rdata !== 32'h3) fail($sformatf("CTRL read right after its write: 0x%08h, expected 0x3", xs[1].rdata));
    if (xs[3].rdata !== 32'h9) fail($sformatf("SHIFT read right after its write: 0x%08h, expected 0x9", xs[3].rdata));

    // Incrementing burst of reads
    set_xfer(0, 1'b0, ID, 0, 3'd2, NONSEQ, 1'b1, 3'd1);
    set_xfer(1, 1'b0, CTRL, 0, 3'd2, SEQ, 1'b1, 3'd1);
    set_xfer(2, 1'b0, PROBE_LEVEL, 0, 3'd2, SEQ, 1'b1, 3'd1);
    set_xfer(3, 1'b0, WINDOW, 0, 3'd2, SEQ, 1'b1, 3'd1);
    set_xfer(4, 1'b0, SHIFT, 0, 3'd2, SEQ, 1'b1, 3'd1);
    ahb_run(5);
    for (int i = 0; i < 5; i++) expect_resp(i, 1'b0);
    if (xs[0].rdata !== ID_VALUE || xs[1].rdata !== 32'h3 || xs[2].rdata !== 32'h7 || xs[3].rdata !== 32'hc ||
        xs[4].rdata !== 32'h9)
      fail($sformatf("burst read ID..SHIFT: %08h %08h %08h %08h %08h", xs[0].rdata, xs[1].rdata, xs[2].rdata,
                     xs[3].rdata, xs[4].rdata));

    note("phase ERROR responses");
    // Size other than word
    expect_error_write(CTRL, 32'h7, 3'd0, "byte write");
    expect_error_write(CTRL, 32'h7, 3'd1, "halfword write");
    expect_error_write(CTRL, 32'h7, 3'd3, "doubleword write");
    expect_error_read(ID, 3'd0, "byte read");
    expect_error_read(ID, 3'd1, "halfword read");
    expect_error_read(ID, 3'd3, "doubleword read");
    // Misaligned
    expect_error_write(12'h005, 32'h7, 3'd2, "misaligned write");
    expect_error_write(12'h006, 32'h7, 3'd2, "misaligned write");
    expect_error_write(12'h007, 32'h7, 3'd2, "misaligned write");
    expect_error_read(12'h001, 3'd2, "misaligned read");
    expect_error_read(12'h00a, 3'd2, "misaligned read");
    expect_error_read(12'h013, 3'd2, "misaligned read");
    check_reg(CTRL, 32'h3, "CTRL after refused writes");
    // Offset 0x20 and above
    bad_offsets = '{12'h020, 12'h024, 12'h03c, 12'h104, 12'h800, 12'hfe4, 12'hffc};
    foreach (bad_offsets[i]) begin
      expect_error_write(bad_offsets[i], 32'h7, 3'd2, "write above the map");
      expect_error_read(bad_offsets[i], 3'd2, "read above the map");
    end
    check_all_regs(3, 7, 12, 9, "after refused writes above the map");
    // Read-only registers
    expect_error_write(ID, 32'h0, 3'd2, "write to ID");
    expect_error_write(STATUS, 32'hf, 3'd2, "write to STATUS");
    expect_error_write(RB_DATA, 32'h1234, 3'd2, "write to RB_DATA");
    check_reg(ID, ID_VALUE, "ID after a refused write");
    check_reg(STATUS, 32'h1, "STATUS after a refused write");
    check_reg(RB_DATA, 32'h0, "RB_DATA after a refused write");
    // Illegal probe level and window
    expect_error_write(PROBE_LEVEL, 32'd0, 3'd2, "PROBE_LEVEL 0");
    expect_error_write(PROBE_LEVEL, 32'd3, 3'd2, "PROBE_LEVEL 3");
    expect_error_write(PROBE_LEVEL, 32'd11, 3'd2, "PROBE_LEVEL 11");
    expect_error_write(PROBE_LEVEL, 32'd15, 3'd2, "PROBE_LEVEL 15");
    expect_error_write(PROBE_LEVEL, 32'h13, 3'd2, "PROBE_LEVEL field 3");
    expect_error_write(WINDOW, 32'd0, 3'd2, "WINDOW 0");
    expect_error_write(WINDOW, 32'd9, 3'd2, "WINDOW 9");
    expect_error_write(WINDOW, 32'd17, 3'd2, "WINDOW 17");
    expect_error_write(WINDOW, 32'd31, 3'd2, "WINDOW 31");
    check_all_regs(3, 7, 12, 9, "after illegal PROBE_LEVEL and WINDOW writes");
    // RB_ADDR neither tap nor counter
    expect_error_write(RB_ADDR, TAPS, 3'd2, "RB_ADDR just above the taps");
    expect_error_write(RB_ADDR, 32'd255, 3'd2, "RB_ADDR 255");
    expect_error_write(RB_ADDR, 32'd263, 3'd2, "RB_ADDR 263");
    expect_error_write(RB_ADDR, 32'd511, 3'd2, "RB_ADDR 511");
    check_reg(RB_ADDR, 0, "RB_ADDR after refused writes");
    check_reg(STATUS, 32'h1, "STATUS after refused RB_ADDR writes");
    // An ERROR followed at once by an OKAY transfer
    set_xfer(0, 1'b1, 12'h028, 32'h7);
    set_xfer(1, 1'b0, SHIFT, 32'h0);
    set_xfer(2, 1'b1, PROBE_LEVEL, 32'h2);
    set_xfer(3, 1'b0, PROBE_LEVEL, 32'h0);
    ahb_run(4);
    expect_resp(0, 1'b1);
    expect_resp(1, 1'b0);
    expect_resp(2, 1'b1);
    expect_resp(3, 1'b0);
    if (xs[1].rdata !== 32'h9 || xs[3].rdata !== 32'h7)
      fail($sformatf("reads after ERROR responses: SHIFT 0x%08h, PROBE_LEVEL 0x%08h", xs[1].rdata, xs[3].rdata));

    note("phase wait states");
    // One wait state before OKAY or ERROR for PROBE_LEVEL, WINDOW and RB_ADDR writes
    check_waits(1'b1, PROBE_LEVEL, 32'd7, 1'b0, 1, "legal PROBE_LEVEL write");
    check_waits(1'b1, PROBE_LEVEL, 32'd3, 1'b1, 1, "illegal PROBE_LEVEL write");
    check_waits(1'b1, WINDOW, 32'd12, 1'b0, 1, "legal WINDOW write");
    check_waits(1'b1, WINDOW, 32'd17, 1'b1, 1, "illegal WINDOW write");
    check_waits(1'b1, RB_ADDR, 32'd263, 1'b1, 1, "illegal RB_ADDR write");
    check_waits(1'b1, RB_ADDR, 32'd260, 1'b0, 1, "legal RB_ADDR write");
    wait_rb_done(status);
    if (status[3]) fail("readback of tx_dropped ended with rb_error");
    check_reg(RB_DATA, 32'd0, "RB_DATA of tx_dropped before any traffic");

    // No wait state for CTRL and SHIFT writes and for reads
    check_waits(1'b1, CTRL, 32'd3, 1'b0, 0, "CTRL write");
    check_waits(1'b1, SHIFT, 32'd9, 1'b0, 0, "SHIFT write");
    for (int a = 0; a < 8; a++) check_waits(1'b0, 12'(4 * a), 32'h0, 1'b0, 0, $sformatf("read of %s", reg_name(a)));
    check_all_regs(3, 7, 12, 9, "after the wait state checks");

    note("phase IDLE, BUSY and unselected transfers");
    set_xfer(0, 1'b1, CTRL, 32'h4, 3'd2, IDLE);
    set_xfer(1, 1'b1, CTRL, 32'h4, 3'd2, BUSY);
    set_xfer(2, 1'b1, CTRL, 32'h4, 3'd2, NONSEQ, 1'b0);
    set_xfer(3, 1'b1, 12'h021, 32'h4, 3'd0, IDLE);
    set_xfer(4, 1'b1, 12'h023, 32'h4, 3'd0, NONSEQ, 1'b0);
    set_xfer(5, 1'b1, ID, 32'h4, 3'd2, BUSY);
    set_xfer(6, 1'b0, RB_DATA, 32'h0, 3'd1, IDLE);
    ahb_run(7);
    for (int i = 0; i < 7; i++) expect_resp(i, 1'b0);
    check_reg(CTRL, 32'h3, "CTRL after IDLE, BUSY and unselected writes");

    note("phase readback after reset: every tap and counter is zero");
    reg_write(CTRL, 32'h0);
    wait_cfg_idle();
    for (int a = 0; a < TAPS; a++) check_readback(a, 32'h0, "tap after reset");
    for (int c = 0; c < 6; c++) check_readback(256 + c, 32'h0, counter_name(c));
    check_reg(RB_ADDR, 32'd261, "RB_ADDR after readback");

    note("phase write while cfg_busy: the last write reaches the core");
    reg_write(CTRL, 32'h4);
    reg_write(PROBE_LEVEL, 32'h4);
    reg_write(PROBE_LEVEL, 32'h7);
    reg_read(STATUS, status);
    if (!status[1]) fail($sformatf("STATUS 0x%08h right after configuration writes: cfg_busy must be set", status));
    check_reg(PROBE_LEVEL, 32'h7, "PROBE_LEVEL written while cfg_busy");
    wait_cfg_idle();
    wait_edges(4);
    tx_mode = 2;
    tx_k = 7;
    rx_mode = 1;
    expect_accept = 1;
    t = tx_checked;
    start_traffic(0, 0, 64, 64, 0);
    wait_edges(64 * 6);
    traffic_on = 0;
    wait_edges(4);
    if (tx_checked - t < 5) fail($sformatf("only %0d transmit samples checked for probe level 7", tx_checked - t));
    note($sformatf("%0d transmit samples carried a probe of 16 (k = 7)", tx_checked - t));

    note("phase overrun counters");
    expect_accept = 0;
    wait_edges(200);
    t = core_edges + 4;
    add_shot(t, 1'b0, 1'b1, 24'h123_456);
    add_shot(t + 10, 1'b0, 1'b0, 24'h111_111);
    add_shot(t + 20, 1'b0, 1'b0, 24'h222_222);
    add_shot(t + 30, 1'b1, 1'b1, 24'h0f0_f0f);
    add_shot(t + 35, 1'b1, 1'b0, 24'h010_010);
    wait_edges(240);
    check_readback(257, 32'd1, "tx_overrun");
    check_readback(258, 32'd0, "rx_uncancelled with cancel_en clear");
    check_readback(259, 32'd0, "corr_skipped with adapt_en clear");
    check_readback(260, 32'd0, "tx_dropped");
    check_readback(261, 32'd0, "windows_done");
    check_readback(256, 32'd2, "rx_overrun");

    note("phase readback during traffic");
    expect_accept = 1;
    start_traffic(64, 64, 64, 64, 17);
    wait_slots(3);
    wait_rx_strobe();
    reg_write(RB_ADDR, 32'd257);
    reg_write(RB_ADDR, 32'd258, 1'b1);
    reg_read(RB_DATA, value);
    if (value !== 32'd2) fail($sformatf("RB_DATA while rb_busy reads 0x%08h, expected the previous readback's 2", value));
    reg_read(STATUS, status);
    if (!status[2]) fail($sformatf("STATUS 0x%08h during a readback in traffic: rb_busy must be set", status));
    wait_rb_done(status);
    if (status[3]) fail("readback during traffic ended with rb_error");
    check_reg(RB_DATA, 32'd1, "RB_DATA after the readback of tx_overrun");
    check_reg(RB_ADDR, 32'd257, "RB_ADDR after a refused write while busy");
    check_readback(TAPS - 1, 32'h0, "last tap during traffic");

    note("phase readback with strobes stopped");
    traffic_on = 0;
    wait_edges(70);
    reg_write(RB_ADDR, 32'd256);
    wait_rb_done(status);
    if (status[3]) fail("readback after the strobes stopped ended with rb_error");
    check_reg(RB_DATA, 32'd2, "RB_DATA of rx_overrun after the strobes stopped");
    note($sformatf("%0d transmit and %0d receive samples checked", tx_checked, rx_checked));

    back_to_back_config();
    counter_high_bits();
  endtask

  // Strobes on every edge until both overrun counters carry into their upper half, then past 2^20
  task automatic counter_high_bits();
    logic [31:0] rx_base, tx_base;
    longint rx_first, tx_first, rx_count, tx_count, rx_expected, tx_expected, next_note;
    longint run_strobes [2];

    note("phase overrun counters past 65535 and past 2^20");
    readback(256, rx_base);
    readback(257, tx_base);
    rx_mode = 1;
    tx_mode = 0;
    run_strobes = '{67000, 1000000};
    foreach (run_strobes[run]) begin
      // Skip the long count once the run has failed, to save mutant runs
      if (errors > 0) break;
      wait_edges(200);
      rx_first = rx_strobes;
      tx_first = tx_strobes;
      next_note = 250000;
      rx_every = 1;
      tx_every = 1;
      while (rx_strobes - rx_first < run_strobes[run]) begin
        @(posedge core_clk);
        if (rx_strobes - rx_first >= next_note) begin
          note($sformatf("%0d of %0d strobes on every edge", next_note, run_strobes[run]));
          next_note = next_note + 250000;
        end
      end
      rx_every = 0;
      tx_every = 0;
      wait_edges(200);

      // Only every 64th strobe of an unbroken run is accepted
      rx_count = rx_strobes - rx_first;
      tx_count = tx_strobes - tx_first;
      rx_expected = longint'(rx_base) + rx_count - (rx_count + 63) / 64;
      tx_expected = longint'(tx_base) + tx_count - (tx_count + 63) / 64;
      check_readback(256, rx_expected[31:0], "rx_overrun after strobes on every edge");
      check_readback(257, tx_expected[31:0], "tx_overrun after strobes on every edge");
      note($sformatf("rx_overrun %0d, tx_overrun %0d after %0d and %0d strobes", rx_expected, tx_expected, rx_count,
                     tx_count));
      rx_base = rx_expected[31:0];
      tx_base = tx_expected[31:0];
    end
    if (errors == 0 && (rx_base < 32'h0010_0000 || tx_base < 32'h0010_0000))
      fail($sformatf("overrun counters %0d and %0d did not pass 2^20", rx_base, tx_base));
  endtask

  // Three configuration writes back to back, then STATUS reads on every cycle, started at a
  // different cycle of the slot each time so that the crossings meet the slot start at awkward times
  task automatic back_to_back_config();
    logic [31:0] first_level, last_level;
    bit cleared;
    longint t;

    note("phase back-to-back configuration writes during traffic");
    rx_mode = 1;
    tx_mode = 2;
    tx_k = 7;
    expect_accept = 1;
    start_traffic(64, 64, 64, 64, 23);
    wait_slots(2);
    for (int j = 0; j < 8; j++) begin
      first_level = 32'(4 + (j * 3) % 7);
      last_level = 32'(10 - (j * 5) % 7);
      wait_rx_strobe();
      wait_edges(j * 9);
      tx_mode = 0;

      // Probe level only in the middle write of odd rounds, and the probe always on
      if (j % 2 == 0) begin
        set_xfer(0, 1'b1, CTRL, 32'h4);
        set_xfer(1, 1'b1, SHIFT, 32'(j));
        set_xfer(2, 1'b1, PROBE_LEVEL, last_level);
      end else begin
        set_xfer(0, 1'b1, PROBE_LEVEL, first_level);
        set_xfer(1, 1'b1, CTRL, 32'h4);
        set_xfer(2, 1'b1, PROBE_LEVEL, last_level);
      end
      for (int i = 3; i < 15; i++) set_xfer(i, 1'b0, STATUS, 32'h0);
      ahb_run(15);
      for (int i = 0; i < 15; i++) expect_resp(i, 1'b0);

      // cfg_busy stays set from the first write until the last value has crossed
      cleared = 0;
      for (int i = 3; i < 15; i++) begin
        if (!xs[i].rdata[1] && i == 3)
          fail($sformatf("round %0d: STATUS 0x%08h right after three configuration writes: cfg_busy must be set",
                         j, xs[i].rdata));
        if (xs[i].rdata[1] && cleared)
          fail($sformatf("round %0d: cfg_busy set again in STATUS read %0d after it had cleared", j, i - 3));
        if (!xs[i].rdata[1]) cleared = 1;
      end

      // The last written level governs every transmit sample from the next slot start
      wait_cfg_idle();
      check_reg(PROBE_LEVEL, last_level, "PROBE_LEVEL after back-to-back writes");
      wait_rx_strobe();
      tx_k = int'(last_level);
      tx_mode = 2;
      t = tx_checked;
      wait_slots(3);
      if (tx_checked - t < 2)
        fail($sformatf("round %0d: only %0d transmit samples checked after back-to-back writes", j, tx_checked - t));
    end
    traffic_on = 0;
    wait_edges(70);
    note($sformatf("%0d transmit samples checked in all", tx_checked));
  endtask

  // Directed run: core reset alone

  task automatic core_reset_during(input longint before_edge, input bit second);
    logic [31:0] status, value;
    int polls;

    // The slave keeps working in the first hclk cycle after the assertion
    if (!second) check_reg(CTRL, 32'h7, "CTRL in the first hclk cycle of a core reset");
    else begin
      reg_write(SHIFT, 32'h7);
      check_reg(SHIFT, 32'h7, "SHIFT written in the first hclk cycle of a core reset");
    end

    // The pending readback ends with rb_error
    wait_rb_done(status, 100);
    if (!status[3]) fail($sformatf("STATUS 0x%08h: the readback pending at the core reset must end with rb_error", status));
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls = polls + 1;
    end while (status[0] && polls < 20);
    if (status[0]) fail($sformatf("STATUS 0x%08h during a core reset: core_ready must read 0", status));
    reg_write(RB_ADDR, 32'd5, 1'b1);
    check_reg(RB_ADDR, second ? 32'd256 : 32'd0, "RB_ADDR after a write refused during a core reset");
    if (!second) begin
      reg_write(PROBE_LEVEL, 32'h5);
      reg_write(SHIFT, 32'h4);
      check_reg(PROBE_LEVEL, 32'h5, "PROBE_LEVEL written during a core reset");
    end else begin
      reg_write(CTRL, 32'h3);
      check_reg(CTRL, 32'h3, "CTRL written during a core reset");
    end
    while (core_edges < before_edge + 60) @(posedge core_clk);
  endtask

  task automatic test_core_reset();
    logic [31:0] status, value;
    longint before_edge, release_edge, t, rx_over, tx_over;
    int nonzero_tap;
    realtime limit;

    note("phase setup: four configuration writes");
    reset_both();
    reg_write(CTRL, 32'h7);
    reg_write(PROBE_LEVEL, 32'h6);
    reg_write(SHIFT, 32'h4);
    reg_write(WINDOW, 32'ha);
    wait_ready();
    tx_mode = 2;
    tx_k = 6;
    rx_mode = 1;
    expect_accept = 1;
    start_traffic(64, 64, 64, 64, 21);

    note("phase traffic for one window, so lane 0 adapts");
    for (int i = 0; i < 4; i++) begin
      wait_slots(250);
      note($sformatf("%0d slots: %0d rpt_rx and %0d cnv_tx samples checked", (i + 1) * 250, rx_checked, tx_checked));
    end
    rx_mode = 0;
    wait_slots(40);
    check_readback(261, 32'd1, "windows_done after one window");
    nonzero_tap = -1;
    for (int a = 0; a < 48 && nonzero_tap < 0; a++) begin
      readback(a, value);
      if (value != 0) nonzero_tap = a;
    end
    if (nonzero_tap < 0) fail("no tap of lane 0 moved after its window");
    else note($sformatf("tap %0d of lane 0 reads 0x%08h before the core reset", nonzero_tap, value));

    note("phase core reset with a readback pending, after an even number of writes");
    wait_rx_strobe();
    reg_write(RB_ADDR, 32'd0);
    reg_read(STATUS, status);
    if (!status[2]) fail($sformatf("STATUS 0x%08h: readback must be pending before the core reset", status));
    assert_core_reset(2.3, before_edge);
    core_reset_during(before_edge, 1'b0);
    traffic_on = 0;

    // Strobes in the first cycles after the release are ignored
    @(posedge core_clk);
    release_edge = core_edges + 1;
    add_shot(release_edge + 1, 1'b0, 1'b0, 24'h321_123);
    add_shot(release_edge + 1, 1'b1, 1'b0, 24'h321_123);
    add_shot(release_edge + 2, 1'b0, 1'b0, 24'h456_654);
    add_shot(release_edge + 2, 1'b1, 1'b0, 24'h456_654);
    @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    quiet_to = release_edge + 256;
    note("core reset released");
    reg_read(STATUS, status);
    if (status[0]) fail($sformatf("STATUS 0x%08h right after the core reset: core_ready must be 0", status));
    wait_ready();
    quiet_to = NEVER;
    note("core ready again: counters and taps must read zero");
    for (int c = 0; c < 6; c++) check_readback(256 + c, 32'h0, counter_name(c));
    for (int a = 0; a < 48; a++) check_readback(a, 32'h0, "lane 0 tap after the core reset");
    check_readback(TAPS - 1, 32'h0, "last tap after the core reset");
    reg_read(STATUS, status);
    if (status[3]) fail("rb_error still set after the next readback started");

    // The whole configuration was sent again: probe level 5
    quiet_to = core_edges;
    tx_mode = 2;
    tx_k = 5;
    rx_mode = 1;
    t = tx_checked;
    add_shot(core_edges + 3, 1'b1, 1'b1, {12'd300, 12'hed4});
    add_shot(core_edges + 3, 1'b0, 1'b1, {12'd77, 12'hf00});
    wait_edges(10);
    if (tx_checked != t + 1) fail("the transmit sample after the core reset was not checked");
    check_reg(PROBE_LEVEL, 32'h5, "PROBE_LEVEL after the core reset");

    note("phase second episode: three configuration writes");
    expect_accept = 1;
    start_traffic(64, 64, 64, 64, 9);
    reg_write(SHIFT, 32'h6);
    reg_write(PROBE_LEVEL, 32'h5);
    reg_write(CTRL, 32'h7);
    wait_cfg_idle();
    wait_slots(6);
    wait_rx_strobe();
    reg_write(RB_ADDR, 32'd256);
    reg_read(STATUS, status);
    if (!status[2]) fail($sformatf("STATUS 0x%08h: readback must be pending before the core reset", status));
    assert_core_reset(5.1, before_edge);
    core_reset_during(before_edge, 1'b1);
    traffic_on = 0;

    // Strobes on every edge from the release: both streams take their first at the same edge
    tx_mode = 1;
    rx_mode = 1;
    first_rx_out = -1;
    first_tx_out = -1;
    arm_first = 1;
    @(posedge core_clk);
    release_edge = core_edges + 1;
    rx_every = 1;
    tx_every = 1;
    #1 core_rst_n = 1'b1;
    quiet_to = release_edge + 256;
    note("core reset released with strobes on every edge");
    limit = $realtime + 3000.0 * period_ns;
    while ((first_rx_out < 0 || first_tx_out < 0) && $realtime < limit) @(posedge core_clk);
    arm_first = 0;
    rx_every = 0;
    tx_every = 0;
    if (first_rx_out < 0 || first_tx_out < 0) begin
      fail("no strobe accepted within 3000 cycles of the core reset's release");
    end else begin
      t = first_tx_out - 1;
      note($sformatf("first strobes accepted at edge %0d (transmit) and %0d (receive), %0d edges after the release",
                     t, first_rx_out - 2, t - release_edge));
      if (first_rx_out - 2 != t) fail("receive and transmit strobes were first accepted at different edges");
      if (t < release_edge + 256) fail("a strobe was accepted before the memory clear could end");
      wait_edges(200);
      rx_over = 0;
      tx_over = 0;
      for (longint e = first_rx_out - 1; e <= first_rx_out - 2 + 63; e++) if (rx_hist_v[int'(e % 256)]) rx_over++;
      for (longint e = t + 1; e <= t + 63; e++) if (tx_hist_v[int'(e % 256)]) tx_over++;
      check_readback(256, rx_over, "rx_overrun after strobes on every edge");
      check_readback(257, tx_over, "tx_overrun after strobes on every edge");
      check_readback(258, 32'd1, "rx_uncancelled: the first sample after a reset has no estimate");
      check_readback(259, 32'd1, "corr_skipped: the first slot after a reset is not correlated");
      check_readback(260, 32'd0, "tx_dropped");
      check_readback(261, 32'd0, "windows_done");
      check_readback(0, 32'd0, "tap 0 after the second core reset");
    end
    quiet_to = NEVER;
    quiet_from = NEVER;
    note($sformatf("%0d rpt_rx and %0d cnv_tx samples checked", rx_checked, tx_checked));
  endtask

  // Directed run: fabric reset alone

  task automatic fabric_reset_pulse(input real offset_ns, input bit second);
    logic [31:0] value;
    @(posedge hclk);
    #(offset_ns);
    hresetn = 1'b0;
    note("hresetn asserted");
    // A transfer while hresetn is low is not taken
    if (!second) reg_write(CTRL, 32'h7);
    else reg_read(ID, value);
    repeat (4) @(posedge hclk);
    fork
      #1 hresetn = 1'b1;
    join_none
    if (!second) begin
      set_xfer(0, 1'b1, SHIFT, 32'h7);
      set_xfer(1, 1'b0, SHIFT, 32'h0);
      ahb_run(2);
      expect_resp(0, 1'b0);
      expect_resp(1, 1'b0);
      if (xs[1].rdata !== 32'h7) fail($sformatf("SHIFT written in the first cycle after hresetn reads 0x%08h", xs[1].rdata));
    end else begin
      set_xfer(0, 1'b0, PROBE_LEVEL, 32'h0);
      set_xfer(1, 1'b1, CTRL, 32'h4);
      set_xfer(2, 1'b0, CTRL, 32'h0);
      ahb_run(3);
      for (int i = 0; i < 3; i++) expect_resp(i, 1'b0);
      if (xs[0].rdata !== 32'ha) fail($sformatf("PROBE_LEVEL read in the first cycle after hresetn: 0x%08h", xs[0].rdata));
      if (xs[2].rdata !== 32'h4) fail($sformatf("CTRL written in the second cycle after hresetn reads 0x%08h", xs[2].rdata));
    end
    note("hresetn released");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] status, value;
    int polls;

    note("phase setup: four configuration writes (cancel and probe enabled)");
    reset_both();
    reg_write(CTRL, 32'h5);
    reg_write(PROBE_LEVEL, 32'h6);
    reg_write(WINDOW, 32'ha);
    reg_write(SHIFT, 32'hc);
    wait_ready();
    tx_mode = 2;
    tx_k = 6;
    rx_mode = 1;
    expect_accept = 1;
    start_traffic(67, 68, 68, 67, 30);
    wait_slots(8);

    note("phase fabric reset with a readback pending, after an even number of writes");
    reg_write(RB_ADDR, 32'd257);
    fabric_reset_pulse(7.3, 1'b0);
    fork
      settle_tx(1, 10, 8 * 20.0 + 5.0 * period_ns);
    join_none
    check_reg(CTRL, 32'h0, "CTRL after hresetn (the write during the reset is not taken)");
    check_reg(PROBE_LEVEL, 32'ha, "PROBE_LEVEL after hresetn");
    check_reg(WINDOW, 32'ha, "WINDOW after hresetn");
    check_reg(SHIFT, 32'h7, "SHIFT written after hresetn");
    check_reg(RB_ADDR, 32'h0, "RB_ADDR after hresetn");
    check_reg(RB_DATA, 32'h0, "RB_DATA after hresetn");
    check_reg(ID, ID_VALUE, "ID after hresetn");
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls = polls + 1;
    end while (status !== 32'h1 && polls < 20);
    if (status !== 32'h1)
      fail($sformatf("STATUS 0x%08h after hresetn: core ready, no readback left pending or in error", status));
    wait_slots(4);
    if (tx_mode != 1) fail("the reset configuration was not settled four slots after hresetn");
    note("probe off from the slot after the reset configuration crossed");
    wait_slots(6);
    check_readback(257, 32'd0, "tx_overrun read after hresetn");

    note("phase second fabric reset, after an odd number of writes");
    reg_write(CTRL, 32'h5);
    reg_write(PROBE_LEVEL, 32'h7);
    reg_write(SHIFT, 32'h3);
    settle_tx(2, 7, 2.0 * (8 * 20.0 + 5.0 * period_ns));
    wait_slots(6);
    fabric_reset_pulse(13.9, 1'b1);
    settle_tx(2, 10, 2.0 * (8 * 20.0 + 5.0 * period_ns));
    check_reg(PROBE_LEVEL, 32'ha, "PROBE_LEVEL after the second hresetn");
    check_reg(WINDOW, 32'ha, "WINDOW after the second hresetn");
    check_reg(SHIFT, 32'hc, "SHIFT after the second hresetn");
    check_reg(CTRL, 32'h4, "CTRL written after the second hresetn");
    wait_slots(8);
    traffic_on = 0;
    wait_edges(200);
    check_readback(256, 32'd0, "rx_overrun");
    check_readback(257, 32'd0, "tx_overrun");
    check_readback(260, 32'd0, "tx_dropped");
    note($sformatf("%0d rpt_rx and %0d cnv_tx samples checked", rx_checked, tx_checked));
  endtask

  // Directed run: core reset asserted across the period

  task automatic test_reset_edges();
    longint before_edge, at_edge, release_edge;
    real offset;
    bit tx_active;

    note("phase setup: probe enabled, k = 8");
    reset_both();
    reg_write(CTRL, 32'h4);
    reg_write(PROBE_LEVEL, 32'h8);
    wait_ready();
    tx_mode = 2;
    tx_k = 8;
    rx_mode = 1;
    for (int j = 0; j < 8; j++) begin
      offset = (j < 7) ? 0.5 + j : period_ns - 0.25;
      if (offset > period_ns - 0.2) offset = period_ns - 0.2;
      tx_active = (j % 2 == 0) || j == 7;
      wait_edges(70);
      @(posedge core_clk);
      at_edge = core_edges + 6;
      if (tx_active) begin
        // cnv_tx valid across the assertion; rpt_rx loads at the second edge that samples the reset low
        add_shot(at_edge - 1, 1'b1, 1'b1, rand_sample());
        add_shot(at_edge, 1'b0, 1'b1, rand_sample());
      end else begin
        // rpt_rx valid across the assertion; cnv_tx would load at the third edge
        add_shot(at_edge - 2, 1'b0, 1'b1, rand_sample());
        add_shot(at_edge + 2, 1'b1, 1'b0, rand_sample());
      end
      add_shot(at_edge + 8, 1'b0, 1'b0, rand_sample());
      add_shot(at_edge + 9, 1'b1, 1'b0, rand_sample());
      while (core_edges < at_edge - 1) @(posedge core_clk);
      assert_core_reset(offset, before_edge);
      note($sformatf("episode %0d: core_rst_n asserted %0.2f ns after edge %0d with %s valid", j + 1, offset,
                     before_edge, tx_active ? "cnv_tx" : "rpt_rx"));
      while ($realtime - core_reset_at < 100.0) @(posedge core_clk);
      release_edge = core_edges + 1;
      #1 core_rst_n = 1'b1;
      quiet_to = release_edge + 256;
      wait_ready();
      quiet_to = core_edges;
    end

    // In scan test mode the pin resets the core directly, so the outputs clear at the first
    // edge and the receive sample accepted at the edge before the assertion is dropped
    wait_edges(70);
    @(posedge core_clk);
    at_edge = core_edges + 6;
    add_shot(at_edge - 1, 1'b1, 1'b1, rand_sample());
    add_shot(at_edge, 1'b0, 1'b0, rand_sample());
    add_shot(at_edge + 8, 1'b0, 1'b0, rand_sample());
    add_shot(at_edge + 9, 1'b1, 1'b0, rand_sample());
    while (core_edges < at_edge - 1) @(posedge core_clk);
    test_mode = 1'b1;
    assert_core_reset(3.0, before_edge);
    quiet_from = before_edge + 1;
    note($sformatf("episode 9: core_rst_n asserted 3.00 ns after edge %0d in scan test mode with cnv_tx valid",
                   before_edge));

    // Leave test mode while the synchronized reset holds the core, then release as usual
    wait_edges(8);
    test_mode = 1'b0;
    while ($realtime - core_reset_at < 100.0) @(posedge core_clk);
    release_edge = core_edges + 1;
    #1 core_rst_n = 1'b1;
    quiet_to = release_edge + 256;
    wait_ready();
    quiet_to = core_edges;
    check_readback(256, 32'd0, "rx_overrun after the reset in scan test mode");
    check_readback(260, 32'd0, "tx_dropped after the reset in scan test mode");

    short_core_reset(10, 1'b0);
    short_core_reset(11, 1'b1);
    note($sformatf("%0d rpt_rx and %0d cnv_tx samples checked", rx_checked, tx_checked));
  endtask

  // Hold the pin low for exactly three edges, so that the internal reset lasts from the fifth edge to
  // the sixth and the port clear ends as it starts. Strobes at the fourth and fifth edge reach the
  // first stage, but the core is no longer ready, so no output valid may follow from them.
  task automatic short_core_reset(input int episode, input bit tx_first);
    longint before_edge, at_edge;
    logic [31:0] status;
    string first_stream;

    wait_edges(70);
    @(posedge core_clk);
    at_edge = core_edges + 6;
    add_shot(at_edge + 4, tx_first, 1'b0, rand_sample());
    add_shot(at_edge + 5, !tx_first, 1'b0, rand_sample());
    add_shot(at_edge + 7, 1'b0, 1'b0, rand_sample());
    add_shot(at_edge + 7, 1'b1, 1'b0, rand_sample());
    while (core_edges < at_edge - 1) @(posedge core_clk);
    short_reset = 1;
    assert_core_reset(1.5, before_edge);
    while (core_edges < before_edge + 3) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    first_stream = tx_first ? "transmit" : "receive";
    note($sformatf("episode %0d: core_rst_n low at edges %0d to %0d only, %s strobe first after it", episode,
                   before_edge + 1, before_edge + 3, first_stream));

    // Check that the short pulse reset the core
    wait_edges(60);
    short_reset = 0;
    reg_read(STATUS, status);
    if (status[0]) fail($sformatf("STATUS 0x%08h after a core reset pulse of three edges: core_ready must be 0", status));

    // Write CTRL after the memory clear, since a pulse this short need not send the configuration again
    wait_edges(300);
    reg_write(CTRL, 32'h4);
    wait_ready();
    quiet_to = core_edges;
  endtask

  // Saturation run, directed part: rx_saturated around resets

  // Start a quiet sample on the next receive strobe, and add the clipped strobes sent so far
  task automatic end_clipped(inout logic [31:0] count, input longint from_strobes);
    wait_rx_strobe();
    rx_fixed_data = 24'h0;
    count = count + 32'(rx_strobes - from_strobes);
  endtask

  // After the vector part, a constant transmit sample fills lane 0's history, so the estimate is
  // constant. The bench measures it from a zero receive sample and clips against it.
  task automatic saturation_resets();
    logic [31:0] count, status;
    logic [23:0] clipped, steady;
    longint before_edge, release_edge, from_strobes, at_edge;

    note("phase constant transmit sample with cancel alone");
    vec_active = 0;
    count = exp_counters_mem[6];
    reg_write(CTRL, 32'h1);
    wait_cfg_idle();
    rx_fixed = 1;
    tx_fixed = 1;
    rx_fixed_data = 24'h0;
    tx_fixed_data = {12'd1000, 12'd0};
    tx_mode = 1;
    rx_mode = 0;
    expect_accept = 1;
    start_traffic(64, 64, 64, 64, -5);
    wait_slots(56);
    wait_edges(4);
    steady = last_rx_out;
    wait_slots(4);
    wait_edges(4);
    if (last_rx_out !== steady)
      fail($sformatf("rpt_rx %06h then %06h: the estimate is not constant", steady, last_rx_out));
    rx_estimate_i = -int'($signed(last_rx_out[23:12]));
    rx_estimate_q = -int'($signed(last_rx_out[11:0]));
    note($sformatf("estimate %0d %0d for the transmit sample 1000 0", rx_estimate_i, rx_estimate_q));
    if (rx_estimate_i == 0 || rx_estimate_q == 0 || rx_estimate_i < -2000 || rx_estimate_q < -2000)
      fail("estimate unsuited to clipping both components");

    // Full scale against the estimate's sign clips both components
    clipped[23:12] = rx_estimate_i > 0 ? 12'h800 : 12'h7ff;
    clipped[11:0] = rx_estimate_q > 0 ? 12'h800 : 12'h7ff;
    rx_mode = 3;
    check_readback(262, count, "rx_saturated with the estimate measured");

    note("phase rx_saturated read in the slot of a clipped sample");
    wait_rx_strobe();
    rx_fixed_data = clipped;
    from_strobes = rx_strobes;
    for (int j = 0; j < 3; j++) begin
      wait_slots(2 + j);
      check_readback(262, count + 32'(rx_strobes - from_strobes), "rx_saturated read in the slot of a clipped sample");
    end
    end_clipped(count, from_strobes);

    note("phase hresetn alone in traffic");
    rx_mode = 0;
    wait_slots(2);
    @(posedge hclk);
    #7.3 hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    fork
      #1 hresetn = 1'b1;
    join_none
    // First cycle after the release: core_ready is still being synchronized
    reg_write(RB_ADDR, 32'd262, 1'b1);
    wait_ready();
    check_readback(262, count, "rx_saturated at once after hresetn");

    // The reset values turn cancellation off, so clipped samples are sent unchanged
    wait_slots(2);
    rx_fixed_data = clipped;
    wait_slots(3);
    check_readback(262, count, "rx_saturated with cancel_en clear after hresetn");
    rx_fixed_data = 24'h0;
    reg_write(CTRL, 32'h1);
    wait_cfg_idle();
    wait_slots(2);
    rx_mode = 3;
    wait_rx_strobe();
    rx_fixed_data = clipped;
    from_strobes = rx_strobes;
    wait_slots(4);
    end_clipped(count, from_strobes);
    wait_edges(4);
    check_readback(262, count, "rx_saturated counting again after hresetn");

    // The pin is low at three edges and a clipped sample arrives at the fourth, so saturated_event
    // rises at the fifth edge as the internal reset starts. The port clear has ended by then and no
    // strobe follows at once, so no stream clock edge falls within the reset.
    note("phase short core_rst_n pulse on a clipped sample");
    wait_rx_strobe();
    rx_fixed_data = clipped;
    at_edge = core_edges + 60;
    while (core_edges < at_edge - 1) @(posedge core_clk);
    short_reset = 1;
    assert_core_reset(1.5, before_edge);
    while (core_edges < before_edge + 3) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    release_edge = before_edge + 4;
    quiet_to = release_edge + 256;
    rx_mode = 1;
    wait_rx_strobe();
    rx_fixed_data = 24'h0;
    if (core_edges != before_edge + 4)
      fail($sformatf("clipped receive strobe at edge %0d, expected at the fourth edge %0d", core_edges, before_edge + 4));
    note($sformatf("core_rst_n low at edges %0d to %0d only, clipped receive strobe at edge %0d",
                   before_edge + 1, before_edge + 3, core_edges));
    wait_edges(60);
    short_reset = 0;
    reg_read(STATUS, status);
    if (status[0]) fail($sformatf("STATUS 0x%08h after a core reset pulse of three edges: core_ready must be 0", status));

    // Write CTRL after the memory clear, since a pulse this short need not send the configuration again
    wait_edges(300);
    reg_write(CTRL, 32'h1);
    wait_ready();
    quiet_to = core_edges;
    expect_accept = 1;
    wait_slots(2);
    check_readback(262, 32'd0, "rx_saturated after a short core reset on a clipped sample");

    // The short pulse cleared the taps, so these samples are no longer clipped
    note("phase core reset with full-scale samples in traffic");
    wait_rx_strobe();
    rx_fixed_data = clipped;
    wait_slots(3);
    assert_core_reset(2.3, before_edge);
    while (core_edges < before_edge + 40) @(posedge core_clk);
    @(posedge core_clk);
    release_edge = core_edges + 1;
    #1 core_rst_n = 1'b1;
    quiet_to = release_edge + 256;

    // First cycle after the release: the core is not ready
    reg_write(RB_ADDR, 32'd262, 1'b1);
    wait_ready();
    check_readback(262, 32'd0, "rx_saturated at once after the core reset");
    quiet_to = core_edges;

    // Taps are zero after the reset, so the same samples are neither cancelled to a clip nor counted
    rx_mode = 1;
    expect_accept = 1;
    wait_slots(6);
    check_readback(262, 32'd0, "rx_saturated with zero taps after the core reset");
    check_readback(258, 32'd1, "rx_uncancelled after the core reset");
    traffic_on = 0;
    rx_fixed = 0;
    tx_fixed = 0;
    wait_edges(70);
    note($sformatf("%0d rpt_rx and %0d cnv_tx samples checked after the vectors", rx_checked, tx_checked));
  endtask

  // Main

  initial begin
    rng_state = 32'h1f2e_3d4c;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    cnv_rx_valid = 1'b0; cnv_rx_i = 12'h0; cnv_rx_q = 12'h0;
    rpt_tx_valid = 1'b0; rpt_tx_i = 12'h0; rpt_tx_q = 12'h0;
    ahb_idle();
    ahb_hwdata = 32'h0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 13'h0;
    for (int i = 0; i < 256; i++) begin
      rx_hist_v[i] = 0; rx_hist_d[i] = 0; rx_hist_x[i] = 0; rx_hist_mode[i] = 0;
      tx_hist_v[i] = 0; tx_hist_d[i] = 0; tx_hist_x[i] = 0; tx_hist_mode[i] = 0; tx_hist_k[i] = 10;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    ahb_trace = $test$plusargs("ahb_trace");
    #0;
    note($sformatf("start, core_clk period %0.4f ns, hclk period 20 ns", period_ns));
    case (test_name)
      "workload", "dab_spacing", "tx_stop", "rx_gap", "overrun", "config_change":
        run_vectors(test_name);

      // rx_saturated follows the release's case in the same run, because the bench has twelve runs at most
      "saturation": begin
        run_vectors("saturation");
        note("phase rx_saturated vectors");
        run_vectors("saturation_count");
        watchdog_ns = watchdog_ns + 1.0e6;
        saturation_resets();
      end
      "idle": test_idle();
      "core_reset": begin watchdog_ns = 4.0e6; test_core_reset(); end
      "fabric_reset": test_fabric_reset();
      "registers": begin watchdog_ns = 1.2e7; test_registers(); end
      "reset_edges": test_reset_edges();
      default: begin
        note("unknown test");
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
