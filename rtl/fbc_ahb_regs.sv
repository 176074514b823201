// AHB-Lite register file

module fbc_ahb_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are told apart by ahb_htrans[1] alone, and unused write bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Crossing
  output logic        cfg_send,
  output logic [16:0] cfg_word,
  input  logic        cfg_idle,
  output logic        rb_send,
  output logic [8:0]  rb_send_address,
  input  logic        rb_idle,
  input  logic [31:0] rb_result,
  input  logic        core_ready_hclk,
  input  logic        core_reset_hclk
);

  localparam logic [2:0]  OFFSET_ID          = 3'd0;
  localparam logic [2:0]  OFFSET_CTRL        = 3'd1;
  localparam logic [2:0]  OFFSET_PROBE_LEVEL = 3'd2;
  localparam logic [2:0]  OFFSET_WINDOW      = 3'd3;
  localparam logic [2:0]  OFFSET_SHIFT       = 3'd4;
  localparam logic [2:0]  OFFSET_STATUS      = 3'd5;
  localparam logic [2:0]  OFFSET_RB_ADDR     = 3'd6;
  localparam logic [2:0]  OFFSET_RB_DATA     = 3'd7;
  localparam logic [31:0] ID_VALUE           = 32'h4642_4301;
  localparam logic [8:0]  TAP_COUNT          = 9'(48 * LANES);
  localparam logic [8:0]  COUNTER_FIRST      = 9'd256;
  localparam logic [8:0]  COUNTER_LAST       = 9'd262;

  logic        transfer;
  logic [2:0]  address_offset;
  logic        address_error;
  logic        data_active;
  logic        data_write;
  logic [2:0]  data_offset;
  logic        data_error;
  logic        error_second;
  logic        check_ok;
  logic        check_probe_level;
  logic        check_window;
  logic        check_readback;
  logic        refused_early;
  logic        level_illegal;
  logic        window_illegal;
  logic [8:0]  readback_address;
  logic        readback_tap;
  logic        readback_counter;
  logic        readback_illegal;
  logic        refused;
  logic        value_wait;
  logic        value_stage;
  logic        value_illegal;
  logic        commit;
  logic        write_ctrl;
  logic        write_probe_level;
  logic        write_window;
  logic        write_shift;
  logic        write_rb_addr;

  logic [2:0]  ctrl;
  logic [3:0]  probe_level;
  logic [4:0]  window;
  logic [4:0]  shift;
  logic [8:0]  rb_addr;
  logic [31:0] rb_data;
  logic        rb_busy;
  logic        rb_error;
  logic        rb_abort;
  logic        rb_arrival;
  logic        cfg_pending;
  logic        cfg_wanted;
  logic        cfg_busy;
  logic        read_active;
  logic [31:0] read_value;

  // Address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_offset = ahb_haddr[4:2];

  assign address_error = (ahb_hsize != 3'b010)
                       | (ahb_haddr[1:0] != 2'b00)
                       | (ahb_haddr[11:5] != 7'd0)
                       | (ahb_hwrite & (address_offset == OFFSET_ID))
                       | (ahb_hwrite & (address_offset == OFFSET_STATUS))
                       | (ahb_hwrite & (address_offset == OFFSET_RB_DATA));

  // Data phase registers
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_active <= 1'b0;
    end else if (ahb_hready && !refused) begin
      data_active <= transfer;
    end else begin
      data_active <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_offset <= OFFSET_ID;
      data_error <= 1'b0;
    end else if (transfer && !refused) begin
      data_write <= ahb_hwrite;
      data_offset <= address_offset;
      data_error <= address_error;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= refused;
    end
  end

  // Write checks
  // Writes whose legality depends on ahb_hwdata take one wait state, so that the value is
  // registered before the response. This keeps every path from ahb_hwdata to ahb_hreadyout and
  // ahb_hresp inside a register stage, because the AHB budgets leave only 1.4 ns for a
  // combinational one.
  assign check_ok = transfer & ahb_hwrite & ~address_error;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      check_probe_level <= 1'b0;
      check_window <= 1'b0;
      check_readback <= 1'b0;
    end else if (ahb_hready && !refused) begin
      check_probe_level <= check_ok & (address_offset == OFFSET_PROBE_LEVEL);
      check_window <= check_ok & (address_offset == OFFSET_WINDOW);
      check_readback <= check_ok & (address_offset == OFFSET_RB_ADDR);
    end else begin
      check_probe_level <= 1'b0;
      check_window <= 1'b0;
      check_readback <= 1'b0;
    end
  end

  assign level_illegal = (ahb_hwdata[3:0] < 4'd4) | (ahb_hwdata[3:0] > 4'd10);
  assign window_illegal = (ahb_hwdata[4:0] < 5'd10) | (ahb_hwdata[4:0] > 5'd16);

  assign readback_address = ahb_hwdata[8:0];
  assign readback_tap = readback_address < TAP_COUNT;
  assign readback_counter = (readback_address >= COUNTER_FIRST) & (readback_address <= COUNTER_LAST);
  assign readback_illegal = ~(readback_tap | readback_counter);

  // A readback handshake left unsettled by a core reset too short to be seen here also
  // refuses, so that a stale acknowledge is never taken for new data.
  assign refused_early = data_active & data_error;

  assign value_wait = (check_probe_level | check_window | check_readback) & ~refused_early;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      value_stage <= 1'b0;
      value_illegal <= 1'b0;
    end else begin
      value_stage <= value_wait;
      value_illegal <= (check_probe_level & level_illegal)
                     | (check_window & window_illegal)
                     | (check_readback & (readback_illegal | rb_busy | ~rb_idle | ~core_ready_hclk));
    end
  end

  assign refused = refused_early | (value_stage & value_illegal);

  // Response
  assign ahb_hreadyout = ~refused & ~value_wait;
  assign ahb_hresp = refused | error_second;

  // Register writes
  assign commit = ((data_active & data_write & ~value_wait) | value_stage) & ~refused;
  assign write_ctrl = commit & (data_offset == OFFSET_CTRL);
  assign write_probe_level = commit & (data_offset == OFFSET_PROBE_LEVEL);
  assign write_window = commit & (data_offset == OFFSET_WINDOW);
  assign write_shift = commit & (data_offset == OFFSET_SHIFT);
  assign write_rb_addr = commit & (data_offset == OFFSET_RB_ADDR);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl <= 3'd0;
    end else if (write_ctrl) begin
      ctrl <= ahb_hwdata[2:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      probe_level <= 4'd10;
    end else if (write_probe_level) begin
      probe_level <= ahb_hwdata[3:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      window <= 5'd10;
    end else if (write_window) begin
      window <= ahb_hwdata[4:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      shift <= 5'd12;
    end else if (write_shift) begin
      shift <= ahb_hwdata[4:0];
    end
  end

  // Configuration sending
  // The word is taken from the values after this edge's write, so a write is sent at the end
  // of its own data phase when no crossing is in progress.
  assign cfg_word[2:0] = write_ctrl ? ahb_hwdata[2:0] : ctrl;
  assign cfg_word[6:3] = write_probe_level ? ahb_hwdata[3:0] : probe_level;
  assign cfg_word[11:7] = write_window ? ahb_hwdata[4:0] : window;
  assign cfg_word[16:12] = write_shift ? ahb_hwdata[4:0] : shift;

  // A core in reset leaves the request pending, so the word is sent again when it leaves reset.
  // After hresetn the core reset synchronizer reads "in reset" for two cycles, which sends the
  // reset values.
  assign cfg_wanted = cfg_pending | write_ctrl | write_probe_level | write_window | write_shift | core_reset_hclk;
  assign cfg_send = cfg_wanted & cfg_idle & ~core_reset_hclk;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_pending <= 1'b0;
    end else begin
      cfg_pending <= cfg_wanted & ~cfg_send;
    end
  end

  assign cfg_busy = cfg_pending | ~cfg_idle;

  // Readback
  assign rb_send = write_rb_addr;
  assign rb_send_address = ahb_hwdata[8:0];
  assign rb_abort = rb_busy & (core_reset_hclk | ~core_ready_hclk);
  assign rb_arrival = rb_busy & rb_idle & ~rb_abort;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rb_addr <= 9'd0;
    end else if (write_rb_addr) begin
      rb_addr <= ahb_hwdata[8:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rb_busy <= 1'b0;
    end else if (write_rb_addr) begin
      rb_busy <= 1'b1;
    end else if (rb_abort || rb_arrival) begin
      rb_busy <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rb_error <= 1'b0;
    end else if (write_rb_addr) begin
      rb_error <= 1'b0;
    end else if (rb_abort) begin
      rb_error <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rb_data <= 32'd0;
    end else if (rb_arrival) begin
      rb_data <= rb_result;
    end
  end

  // Read data
  assign read_active = data_active & ~data_write & ~data_error;

  always_comb begin
    read_value = 32'd0;
    case (data_offset)
      OFFSET_ID: begin
        read_value = ID_VALUE;
      end
      OFFSET_CTRL: begin
        read_value[2:0] = ctrl;
      end
      OFFSET_PROBE_LEVEL: begin
        read_value[3:0] = probe_level;
      end
      OFFSET_WINDOW: begin
        read_value[4:0] = window;
      end
      OFFSET_SHIFT: begin
        read_value[4:0] = shift;
      end
      OFFSET_STATUS: begin
        read_value[0] = core_ready_hclk;
        read_value[1] = cfg_busy;
        read_value[2] = rb_busy;
        read_value[3] = rb_error;
      end
      OFFSET_RB_ADDR: begin
        read_value[8:0] = rb_addr;
      end
      OFFSET_RB_DATA: begin
        read_value = rb_data;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  assign ahb_hrdata = read_active ? read_value : 32'd0;

endmodule
