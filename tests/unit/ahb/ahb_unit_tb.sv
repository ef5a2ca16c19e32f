// Unit testbench of ahb_regs, cfg_bridge and table_ctrl
`timescale 1ns/1ps

module ahb_unit_tb;

  // Clocks and resets

  integer core_ps;
  integer phase_ps;
  integer seed;
  integer rounds;
  string  test_name;

  reg hclk = 1'b0;
  reg clk_core = 1'b0;
  reg hresetn = 1'b0;
  reg rst_n = 1'b0;
  reg test_mode = 1'b0;

  initial begin
    if (!$value$plusargs("core_ps=%d", core_ps))
      core_ps = 12500;
    if (!$value$plusargs("phase_ps=%d", phase_ps))
      phase_ps = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 60;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "regs";
  end

  always #10 hclk = !hclk;

  initial begin
    #(phase_ps / 1000.0);
    forever #(core_ps / 2000.0) clk_core = !clk_core;
  end

  // Bus and unit signals

  reg         hsel = 1'b0;
  reg  [13:0] haddr = 14'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd2;
  reg  [31:0] hwdata = 32'd0;
  wire        hready;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire        irq;

  wire        core_rst_n;
  wire        h_req;
  wire        h_write;
  wire [13:2] h_addr;
  wire [31:0] h_wdata;
  wire        h_done;
  wire        h_error;
  wire [31:0] h_rdata;
  wire        h_core_ready;
  wire        h_core_in_reset;
  wire        req_valid;
  wire        req_write;
  wire [13:2] req_addr;
  wire [31:0] req_wdata;
  wire        resp_valid;
  wire        resp_error;
  wire [31:0] resp_rdata;

  wire        accept_open;
  wire [9:0]  cfg_trim;
  wire [5:0]  cfg_ref_exp;
  wire        stopped;
  wire        irq_pending;
  reg         seq_idle = 1'b1;
  reg         ib_empty = 1'b1;
  reg         at_boundary = 1'b1;
  reg         unpack_busy = 1'b0;
  reg         recon_busy = 1'b0;
  reg         hdr_error = 1'b0;
  reg         len_error = 1'b0;
  reg         line_sent_drive = 1'b0;
  reg         fwd_sat = 1'b0;
  reg         inv_sat = 1'b0;
  reg         clear_race = 1'b0;
  wire        line_sent;

  wire        tab_we;
  wire        tab_sel;
  wire [5:0]  tab_addr;
  wire [15:0] tab_wdata;
  reg  [15:0] tab_rdata;
  wire        tp_rep_en_e;
  wire        tp_rep_en_o;
  wire        tp_tw_en;
  wire        tp_we;
  wire [8:0]  tp_addr;
  wire [31:0] tp_wdata;
  reg  [31:0] rep_rdata_e;
  reg  [31:0] rep_rdata_o;
  reg  [31:0] tw_rdata;

  // Units under test

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  ahb_regs u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq_pending(irq_pending),
    .irq(irq),
    .h_req(h_req),
    .h_write(h_write),
    .h_addr(h_addr),
    .h_wdata(h_wdata),
    .h_done(h_done),
    .h_error(h_error),
    .h_rdata(h_rdata),
    .h_core_ready(h_core_ready),
    .h_core_in_reset(h_core_in_reset)
  );

  cfg_bridge u_bridge (
    .hclk(hclk),
    .hresetn(hresetn),
    .h_req(h_req),
    .h_write(h_write),
    .h_addr(h_addr),
    .h_wdata(h_wdata),
    .h_done(h_done),
    .h_error(h_error),
    .h_rdata(h_rdata),
    .h_core_ready(h_core_ready),
    .h_core_in_reset(h_core_in_reset),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .resp_valid(resp_valid),
    .resp_error(resp_error),
    .resp_rdata(resp_rdata)
  );

  table_ctrl u_tables (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .resp_valid(resp_valid),
    .resp_error(resp_error),
    .resp_rdata(resp_rdata),
    .accept_open(accept_open),
    .cfg_trim(cfg_trim),
    .cfg_ref_exp(cfg_ref_exp),
    .stopped(stopped),
    .seq_idle(seq_idle),
    .ib_empty(ib_empty),
    .at_boundary(at_boundary),
    .unpack_busy(unpack_busy),
    .recon_busy(recon_busy),
    .hdr_error(hdr_error),
    .len_error(len_error),
    .line_sent(line_sent),
    .fwd_sat(fwd_sat),
    .inv_sat(inv_sat),
    .irq_pending(irq_pending),
    .tab_we(tab_we),
    .tab_sel(tab_sel),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_rdata(tab_rdata),
    .tp_rep_en_e(tp_rep_en_e),
    .tp_rep_en_o(tp_rep_en_o),
    .tp_tw_en(tp_tw_en),
    .tp_we(tp_we),
    .tp_addr(tp_addr),
    .tp_wdata(tp_wdata),
    .rep_rdata_e(rep_rdata_e),
    .rep_rdata_o(rep_rdata_o),
    .tw_rdata(tw_rdata)
  );

  // Failure reporting

  integer errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("%0t: BENCH FAIL %s", $time, text);
    if (errors > 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // Watchdog
  initial begin
    #50_000_000;
    fail("watchdog: bench did not finish");
    $finish;
  end

  // A second slave on the bus, with wait states, to check that the slave
  // samples an address phase only while hready is high

  reg         other_phase = 1'b0;
  reg  [2:0]  other_waits = 3'd0;
  reg  [2:0]  other_count = 3'd0;

  assign hready = other_phase ? (other_count == other_waits) : hreadyout;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      other_phase <= 1'b0;
      other_count <= 3'd0;
    end else if (hready) begin
      other_phase <= !hsel & htrans[1];
      other_count <= 3'd0;
    end else if (other_phase) begin
      other_count <= other_count + 3'd1;
    end

  // Register-file stand-in (recon): read data one cycle after the address

  reg [15:0] sigma_mem [0:63];
  reg [15:0] gain_mem [0:15];

  always @(posedge clk_core) begin
    if (tab_we & tab_sel)
      gain_mem[tab_addr[3:0]] <= tab_wdata;
    if (tab_we & !tab_sel)
      sigma_mem[tab_addr] <= tab_wdata;
    tab_rdata <= tab_sel ? gain_mem[tab_addr[3:0]] : sigma_mem[tab_addr];
  end

  // SRAM stand-ins, port 0: the macro latches at a rising edge, and the
  // wrapper's read register holds the word after the next one

  reg [31:0] rep_e_mem [0:511];
  reg [31:0] rep_o_mem [0:511];
  reg [31:0] tw_mem [0:255];
  reg [8:0]  rep_e_addr_q;
  reg [8:0]  rep_o_addr_q;
  reg [7:0]  tw_addr_q;
  reg        rep_e_read_q = 1'b0;
  reg        rep_o_read_q = 1'b0;
  reg        tw_read_q = 1'b0;

  always @(posedge clk_core) begin
    rep_e_read_q <= tp_rep_en_e & !tp_we;
    rep_o_read_q <= tp_rep_en_o & !tp_we;
    tw_read_q <= tp_tw_en & !tp_we;
    rep_e_addr_q <= tp_addr;
    rep_o_addr_q <= tp_addr;
    tw_addr_q <= tp_addr[7:0];
    if (tp_rep_en_e & tp_we)
      rep_e_mem[tp_addr] <= tp_wdata;
    if (tp_rep_en_o & tp_we)
      rep_o_mem[tp_addr] <= tp_wdata;
    if (tp_tw_en & tp_we)
      tw_mem[tp_addr[7:0]] <= tp_wdata;
    if (rep_e_read_q)
      rep_rdata_e <= rep_e_mem[rep_e_addr_q];
    if (rep_o_read_q)
      rep_rdata_o <= rep_o_mem[rep_o_addr_q];
    if (tw_read_q)
      tw_rdata <= tw_mem[tw_addr_q];
  end

  // Table port monitor: every write carries a value that the bench issued,
  // and none is written twice

  integer issued_count [int unsigned];
  integer written_count [int unsigned];
  integer sram_reads = 0;
  integer sram_writes = 0;
  integer tab_writes = 0;

  task automatic note_write(input int unsigned value);
    if (!issued_count.exists(value))
      fail($sformatf("table write of 0x%08x that no access issued", value));
    else if (written_count.exists(value))
      fail($sformatf("table write of 0x%08x done twice", value));
    written_count[value] = 1;
  endtask

  always @(posedge clk_core) begin
    if ((tab_we | tp_rep_en_e | tp_rep_en_o | tp_tw_en) & !stopped)
      fail("table port driven while not stopped");
    if (tp_rep_en_e & tp_rep_en_o)
      fail("both replica banks enabled");
    if (tab_we) begin
      tab_writes = tab_writes + 1;
      note_write({16'hCAFE, tab_wdata});
    end
    if ((tp_rep_en_e | tp_rep_en_o | tp_tw_en) & tp_we) begin
      sram_writes = sram_writes + 1;
      note_write(tp_wdata);
    end
    if ((tp_rep_en_e | tp_rep_en_o | tp_tw_en) & !tp_we)
      sram_reads = sram_reads + 1;
  end

  // ERROR response shape: two cycles, the first with hreadyout low

  reg error_first = 1'b0;

  always @(posedge hclk) begin
    if (hresetn & !other_phase) begin
      if (error_first & !(hresp & hreadyout))
        fail("ERROR response without its second cycle");
      if (hresp & hreadyout & !error_first)
        fail("ERROR response without its first cycle");
      if (hresp & hreadyout & !hready)
        fail("hready low in the second ERROR cycle");
    end
    error_first <= hresetn & hresp & !hreadyout;
  end

  // Event driver, with a hook that raises LINE_DONE in the cycle of an
  // IRQ_STATUS clearing write
  assign line_sent = line_sent_drive | (clear_race & u_tables.register_write & (u_tables.access_addr[5:2] == 4'd9));

  // AHB master: transfers are pipelined, and an address phase is held until
  // hready is high

  localparam int MAX_XFER = 8;

  reg          x_sel [0:MAX_XFER-1];
  reg  [1:0]   x_trans [0:MAX_XFER-1];
  reg          x_write [0:MAX_XFER-1];
  reg  [13:0]  x_addr [0:MAX_XFER-1];
  reg  [2:0]   x_size [0:MAX_XFER-1];
  reg  [31:0]  x_wdata [0:MAX_XFER-1];
  reg          x_resp [0:MAX_XFER-1];
  reg  [31:0]  x_rdata [0:MAX_XFER-1];
  reg          x_lost [0:MAX_XFER-1];
  integer      x_waits [0:MAX_XFER-1];
  integer      x_count = 0;

  localparam bit OKAY = 1'b0;
  localparam bit ERROR = 1'b1;

  task automatic queue(input bit write, input [13:0] addr, input [31:0] wdata, input [2:0] size = 3'd2);
    x_sel[x_count] = 1'b1;
    x_trans[x_count] = ($urandom % 2 == 0) ? 2'b10 : 2'b11;
    x_write[x_count] = write;
    x_addr[x_count] = addr;
    x_size[x_count] = size;
    x_wdata[x_count] = wdata;
    x_lost[x_count] = 1'b0;
    x_count = x_count + 1;
  endtask

  task automatic queue_other(input integer waits);
    x_sel[x_count] = 1'b0;
    x_trans[x_count] = 2'b10;
    x_write[x_count] = 1'b0;
    x_addr[x_count] = 14'h3FFC;
    x_size[x_count] = waits[2:0];
    x_wdata[x_count] = 32'd0;
    x_lost[x_count] = 1'b0;
    x_count = x_count + 1;
  endtask

  // Count hresetn assertions, however short, so that the master sees them
  integer host_resets = 0;

  always @(negedge hresetn)
    host_resets = host_resets + 1;

  // Run the queued transfers; a hresetn ends them, marked lost
  task automatic bus_run;
    integer i;
    integer waits;
    integer resets_before;
    resets_before = host_resets;
    // start the address phase just after a rising edge
    @(posedge hclk);
    #1;
    for (i = 0; i <= x_count; i = i + 1) begin
      if (i < x_count) begin
        hsel = x_sel[i];
        htrans = x_trans[i];
        hwrite = x_write[i];
        haddr = x_addr[i];
        hsize = x_sel[i] ? x_size[i] : 3'd2;
        other_waits = x_sel[i] ? 3'd0 : x_size[i];
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (i > 0)
        hwdata = x_wdata[i - 1];
      waits = 0;
      forever begin
        @(negedge hclk);
        if (host_resets != resets_before)
          break;
        if (hready)
          break;
        waits = waits + 1;
        if (waits > 4000) begin
          fail($sformatf("AHB transfer to 0x%04x hangs", x_addr[i - 1]));
          break;
        end
      end
      if (host_resets != resets_before) begin
        for (int j = (i > 0) ? i - 1 : 0; j < x_count; j = j + 1)
          x_lost[j] = 1'b1;
        hsel = 1'b0;
        htrans = 2'b00;
        x_count = 0;
        return;
      end
      if (i > 0) begin
        x_resp[i - 1] = hresp;
        x_rdata[i - 1] = hrdata;
        x_waits[i - 1] = waits;
      end
      @(posedge hclk);
      #1;
    end
    x_count = 0;
  endtask

  task automatic ahb_write(input [13:0] addr, input [31:0] wdata, output bit resp);
    queue(1'b1, addr, wdata);
    bus_run();
    resp = x_resp[0];
  endtask

  task automatic ahb_read(input [13:0] addr, output bit resp, output [31:0] rdata);
    queue(1'b0, addr, 32'd0);
    bus_run();
    resp = x_resp[0];
    rdata = x_rdata[0];
  endtask

  task automatic expect_write(input [13:0] addr, input [31:0] wdata, input bit want);
    bit resp;
    ahb_write(addr, wdata, resp);
    if (resp != want)
      fail($sformatf("write 0x%04x: response %0d, expected %0d", addr, resp, want));
  endtask

  task automatic expect_read(input [13:0] addr, input [31:0] want);
    bit resp;
    reg [31:0] rdata;
    ahb_read(addr, resp, rdata);
    if (resp != OKAY)
      fail($sformatf("read 0x%04x: ERROR", addr));
    else if (rdata !== want)
      fail($sformatf("read 0x%04x: 0x%08x, expected 0x%08x", addr, rdata, want));
  endtask

  task automatic expect_read_error(input [13:0] addr);
    bit resp;
    reg [31:0] rdata;
    ahb_read(addr, resp, rdata);
    if (resp != ERROR)
      fail($sformatf("read 0x%04x: OKAY, expected ERROR", addr));
  endtask

  // Table addresses and the stand-in contents

  localparam [13:0] A_ID = 14'h0000;
  localparam [13:0] A_SCRATCH = 14'h0004;
  localparam [13:0] A_BRIDGE = 14'h0008;
  localparam [13:0] A_CTRL = 14'h0010;
  localparam [13:0] A_STATUS = 14'h0014;
  localparam [13:0] A_LOADED = 14'h0018;
  localparam [13:0] A_TRIM = 14'h001C;
  localparam [13:0] A_REF_EXP = 14'h0020;
  localparam [13:0] A_IRQ_STATUS = 14'h0024;
  localparam [13:0] A_IRQ_ENABLE = 14'h0028;
  localparam [13:0] A_LINE_COUNT = 14'h002C;
  localparam [13:0] A_DROP_COUNT = 14'h0030;
  localparam [13:0] A_SAT_COUNT = 14'h0034;

  function automatic [13:0] sigma_addr(input integer i);
    sigma_addr = 14'h1000 + 14'(4 * i);
  endfunction

  function automatic [13:0] gain_addr(input integer i);
    gain_addr = 14'h1100 + 14'(4 * i);
  endfunction

  function automatic [13:0] replica_addr(input integer a);
    replica_addr = 14'h2000 + 14'(4 * a);
  endfunction

  function automatic [13:0] twiddle_addr(input integer k);
    twiddle_addr = 14'h3000 + 14'(4 * k);
  endfunction

  // Word held by the stand-in at a table address, as the bench expects it
  function automatic [31:0] table_word(input [13:0] addr);
    reg [9:0] a;
    a = addr[11:2];
    if (addr[13:8] == 6'h10)
      table_word = {16'd0, sigma_mem[addr[7:2]]};
    else if (addr[13:6] == 8'h44)
      table_word = {16'd0, gain_mem[addr[5:2]]};
    else if (addr[13:12] == 2'b10)
      table_word = (^a) ? rep_o_mem[a[9:1]] : rep_e_mem[a[9:1]];
    else
      table_word = tw_mem[addr[9:2]];
  endfunction

  function automatic bit is_recon(input [13:0] addr);
    is_recon = (addr[13:8] == 6'h10) | (addr[13:6] == 8'h44);
  endfunction

  // Unique write values: the monitor keys on them
  integer serial = 1;

  function automatic [31:0] next_value(input [13:0] addr);
    serial = serial + 1;
    if (is_recon(addr))
      next_value = {16'hCAFE, 16'(serial)};
    else
      next_value = {4'hA, 28'(serial)};
  endfunction

  task automatic issue_value(input [31:0] value);
    issued_count[value] = 1;
  endtask

  // Model of the registers

  reg [31:0] scratch_model = 32'd0;
  reg        stop_model = 1'b0;
  reg [3:0]  loaded_model = 4'd0;
  reg [9:0]  trim_model = 10'd0;
  reg [5:0]  ref_exp_model = 6'd0;
  reg [4:0]  irq_enable_model = 5'd0;

  always @(negedge core_rst_n) begin
    ready_dropped = 1'b0;
    stop_model = 1'b0;
    loaded_model = 4'd0;
    trim_model = 10'd0;
    ref_exp_model = 6'd0;
    irq_enable_model = 5'd0;
  end

  always @(negedge hresetn)
    scratch_model = 32'd0;

  // Helpers

  task automatic core_cycles(input integer n);
    repeat (n) @(posedge clk_core);
    #1;
  endtask

  task automatic hclk_cycles(input integer n);
    repeat (n) @(posedge hclk);
    #1;
  endtask

  task automatic wait_core_ready;
    bit resp;
    reg [31:0] rdata;
    integer tries;
    tries = 0;
    forever begin
      ahb_read(A_BRIDGE, resp, rdata);
      if (resp == OKAY && rdata[0])
        break;
      tries = tries + 1;
      if (tries > 200) begin
        fail("BRIDGE.CORE_READY never rose");
        break;
      end
    end
  endtask

  task automatic set_stop(input bit value);
    expect_write(A_CTRL, {31'd0, value}, OKAY);
    stop_model = value;
  endtask

  task automatic enter_stopped;
    bit resp;
    reg [31:0] rdata;
    set_stop(1'b1);
    ahb_read(A_STATUS, resp, rdata);
    if (resp != OKAY || !rdata[0])
      fail($sformatf("STATUS 0x%08x after STOP with an idle pipeline", rdata));
  endtask

  // Write a table word and check the outcome against the monitor
  task automatic table_write(input [13:0] addr, input bit want);
    reg [31:0] value;
    bit resp;
    value = next_value(addr);
    issue_value(value);
    ahb_write(addr, is_recon(addr) ? {16'h5555, value[15:0]} : value, resp);
    if (resp != want)
      fail($sformatf("table write 0x%04x: response %0d, expected %0d", addr, resp, want));
    if (resp == OKAY && !written_count.exists(value))
      fail($sformatf("table write 0x%04x answered OKAY but not done", addr));
    if (resp == ERROR && want == ERROR && written_count.exists(value))
      fail($sformatf("table write 0x%04x answered ERROR but done", addr));
  endtask

  task automatic table_check(input [13:0] addr);
    expect_read(addr, table_word(addr));
  endtask

  // Tests

  // Register map, ERROR cases and tables
  task automatic test_registers;
    bit resp;
    reg [31:0] rdata;
    reg [31:0] value;
    integer i;
    integer reads_before;

    $display("%0t: hclk registers", $time);
    expect_read(A_ID, 32'hBA0C0002);
    expect_read(A_SCRATCH, 32'd0);
    expect_read(A_BRIDGE, 32'd1);
    expect_write(A_ID, 32'h12345678, OKAY);
    expect_read(A_ID, 32'hBA0C0002);
    expect_write(A_BRIDGE, 32'hFFFFFFFF, OKAY);
    expect_read(A_BRIDGE, 32'd1);
    for (i = 0; i < 8; i = i + 1) begin
      value = $urandom;
      expect_write(A_SCRATCH, value, OKAY);
      expect_read(A_SCRATCH, value);
      scratch_model = value;
    end

    $display("%0t: pipelined transfers", $time);
    value = $urandom;
    queue(1'b1, A_SCRATCH, value);
    queue(1'b0, A_SCRATCH, 32'd0);
    queue(1'b0, A_ID, 32'd0);
    queue(1'b1, A_TRIM, 32'h0000_0155);
    queue(1'b0, A_TRIM, 32'd0);
    queue(1'b0, A_SCRATCH, 32'd0);
    queue_other(3);
    queue(1'b0, A_SCRATCH, 32'd0);
    bus_run();
    if (x_resp[0] != OKAY || x_resp[1] != OKAY || x_rdata[1] != value)
      fail($sformatf("SCRATCH read after a write in the next cycle: 0x%08x", x_rdata[1]));
    if (x_waits[0] != 0 || x_waits[1] != 0 || x_waits[2] != 0)
      fail("hclk register with wait states");
    if (x_rdata[2] != 32'hBA0C0002)
      fail("ID in a pipelined read");
    if (x_resp[3] != OKAY || x_resp[4] != OKAY || x_rdata[4] != 32'h155)
      fail($sformatf("TRIM write and read in sequence: 0x%08x", x_rdata[4]));
    if (x_waits[3] < 3)
      fail("core register without wait states");
    if (x_rdata[5] != value || x_rdata[7] != value)
      fail("SCRATCH read after a core access or a foreign wait");
    scratch_model = value;
    trim_model = 10'h155;

    $display("%0t: ERROR cases", $time);
    expect_read_error(14'h000C);
    expect_write(14'h000C, 32'd1, ERROR);
    for (i = 0; i < 8; i = i + 1) begin
      if (i != 2) begin
        queue(1'b1, A_SCRATCH, 32'hDEAD0000 + i, 3'(i));
        bus_run();
        if (x_resp[0] != ERROR)
          fail($sformatf("write with hsize %0d answered OKAY", i));
        queue(1'b1, A_TRIM, 32'h3FF, 3'(i));
        bus_run();
        if (x_resp[0] != ERROR)
          fail($sformatf("core write with hsize %0d answered OKAY", i));
      end
    end
    for (i = 1; i < 4; i = i + 1) begin
      expect_write(A_SCRATCH + 14'(i), 32'hDEADBEEF, ERROR);
      expect_write(A_TRIM + 14'(i), 32'h3FF, ERROR);
      expect_write(sigma_addr(1) + 14'(i), 32'h3FF, ERROR);
    end
    expect_read(A_SCRATCH, scratch_model);
    expect_read(A_TRIM, {22'd0, trim_model});
    expect_read_error(14'h0038);
    expect_read_error(14'h003C);
    expect_read_error(14'h0040);
    expect_read_error(14'h0FFC);
    expect_read_error(14'h1140);
    expect_read_error(14'h1FFC);
    expect_read_error(14'h3400);
    expect_read_error(14'h3FFC);
    expect_write(14'h0038, 32'hFFFFFFFF, ERROR);
    expect_write(14'h3400, 32'hFFFFFFFF, ERROR);

    $display("%0t: core registers", $time);
    expect_read(A_CTRL, 32'd0);
    expect_read(A_STATUS, 32'h0000_0002);
    expect_read(A_LOADED, 32'd0);
    expect_read(A_REF_EXP, 32'd0);
    expect_read(A_IRQ_STATUS, 32'd0);
    expect_read(A_IRQ_ENABLE, 32'd0);
    expect_read(A_LINE_COUNT, 32'd0);
    expect_read(A_DROP_COUNT, 32'd0);
    expect_read(A_SAT_COUNT, 32'd0);
    for (i = 0; i < 6; i = i + 1) begin
      value = $urandom;
      expect_write(A_LOADED, value, OKAY);
      expect_read(A_LOADED, {28'd0, value[3:0]});
      if (accept_open != (value[3:0] == 4'hF))
        fail("accept_open does not follow LOADED");
      expect_write(A_TRIM, value, OKAY);
      expect_read(A_TRIM, {22'd0, value[9:0]});
      if (cfg_trim != value[9:0])
        fail("cfg_trim");
      expect_write(A_REF_EXP, value, OKAY);
      expect_read(A_REF_EXP, {26'd0, value[5:0]});
      if (cfg_ref_exp != value[5:0])
        fail("cfg_ref_exp");
      expect_write(A_IRQ_ENABLE, value, OKAY);
      expect_read(A_IRQ_ENABLE, {27'd0, value[4:0]});
    end
    expect_write(A_LOADED, 32'hF, OKAY);
    expect_read(A_STATUS, 32'h0000_0000);
    if (!accept_open)
      fail("accept_open low with every table loaded");
    expect_write(A_STATUS, 32'hFFFFFFFF, OKAY);
    expect_write(A_LINE_COUNT, 32'hFFFFFFFF, OKAY);
    expect_write(A_DROP_COUNT, 32'hFFFFFFFF, OKAY);
    expect_write(A_SAT_COUNT, 32'hFFFFFFFF, OKAY);
    expect_read(A_LINE_COUNT, 32'd0);
    expect_read(A_SAT_COUNT, 32'd0);

    $display("%0t: tables refused while running", $time);
    seq_idle = 1'b0;
    for (i = 0; i < 4; i = i + 1) begin
      table_write(sigma_addr($urandom % 64), ERROR);
      table_write(gain_addr($urandom % 16), ERROR);
      table_write(replica_addr($urandom % 1024), ERROR);
      table_write(twiddle_addr($urandom % 256), ERROR);
    end
    expect_read_error(sigma_addr(0));
    expect_read_error(replica_addr(5));
    set_stop(1'b1);
    if (accept_open)
      fail("accept_open high with STOP set");
    expect_read(A_STATUS, 32'h0000_000C);
    table_write(twiddle_addr(3), ERROR);
    expect_read(A_IRQ_STATUS, 32'd0);
    seq_idle = 1'b1;
    ib_empty = 1'b0;
    expect_read(A_STATUS, 32'h0000_000C);
    ib_empty = 1'b1;
    at_boundary = 1'b0;
    expect_read(A_STATUS, 32'h0000_000C);
    at_boundary = 1'b1;
    unpack_busy = 1'b1;
    expect_read(A_STATUS, 32'h0000_000C);
    unpack_busy = 1'b0;
    recon_busy = 1'b1;
    expect_read(A_STATUS, 32'h0000_000C);
    recon_busy = 1'b0;
    expect_read(A_STATUS, 32'h0000_0005);
    expect_read(A_IRQ_STATUS, 32'h0000_0010);

    $display("%0t: stopped state holds while the pipeline moves", $time);
    seq_idle = 1'b0;
    recon_busy = 1'b1;
    expect_read(A_STATUS, 32'h0000_000D);
    seq_idle = 1'b1;
    recon_busy = 1'b0;

    $display("%0t: table writes and reads while stopped", $time);
    for (i = 0; i < 64; i = i + 1)
      table_write(sigma_addr(i), OKAY);
    for (i = 0; i < 16; i = i + 1)
      table_write(gain_addr(i), OKAY);
    for (i = 0; i < 24; i = i + 1) begin
      table_write(replica_addr(i), OKAY);
      table_write(twiddle_addr(i), OKAY);
    end
    table_write(replica_addr(1023), OKAY);
    table_write(replica_addr(1022), OKAY);
    table_write(twiddle_addr(255), OKAY);
    for (i = 0; i < 100; i = i + 1)
      table_write(replica_addr($urandom % 1024), OKAY);
    reads_before = sram_reads;
    for (i = 0; i < 64; i = i + 1)
      table_check(sigma_addr(i));
    for (i = 0; i < 16; i = i + 1)
      table_check(gain_addr(i));
    for (i = 0; i < 24; i = i + 1) begin
      table_check(replica_addr(i));
      table_check(twiddle_addr(i));
    end
    table_check(replica_addr(1023));
    table_check(replica_addr(1022));
    table_check(twiddle_addr(255));
    if (sram_reads - reads_before != 51)
      fail($sformatf("%0d SRAM reads for 51 table reads", sram_reads - reads_before));
    // replica word a is in bank parity(a), row a[9:1]
    if (table_word(replica_addr(3)) !== rep_e_mem[1] || table_word(replica_addr(2)) !== rep_o_mem[1])
      fail("replica bank and row");
    if (table_word(replica_addr(1023)) !== rep_e_mem[511] || table_word(replica_addr(1022)) !== rep_o_mem[511])
      fail("replica bank and row at the top");

    $display("%0t: leaving the stopped state", $time);
    set_stop(1'b0);
    expect_read(A_STATUS, 32'h0000_0000);
    table_write(gain_addr(2), ERROR);
    expect_read_error(twiddle_addr(2));

    $display("%0t: events, interrupt and counters", $time);
    expect_write(A_IRQ_STATUS, 32'h1F, OKAY);
    expect_read(A_IRQ_STATUS, 32'd0);
    expect_write(A_IRQ_ENABLE, 32'h00, OKAY);
    pulse_events(1, 0, 0, 0, 0);
    expect_read(A_IRQ_STATUS, 32'h01);
    expect_read(A_DROP_COUNT, 32'd1);
    hclk_cycles(4);
    if (irq)
      fail("irq with no enabled status");
    expect_write(A_IRQ_ENABLE, 32'h01, OKAY);
    hclk_cycles(2);
    if (!irq)
      fail("irq low with HDR_ERR enabled");
    expect_write(A_IRQ_STATUS, 32'h01, OKAY);
    hclk_cycles(4);
    if (irq)
      fail("irq high after clearing HDR_ERR");
    expect_write(A_IRQ_ENABLE, 32'h1F, OKAY);
    pulse_events(0, 1, 0, 0, 0);
    pulse_events(0, 0, 1, 0, 0);
    pulse_events(0, 0, 0, 1, 0);
    pulse_events(0, 0, 0, 0, 1);
    pulse_events(1, 1, 0, 1, 1);
    expect_read(A_IRQ_STATUS, 32'h0F);
    expect_read(A_LINE_COUNT, 32'd1);
    expect_read(A_DROP_COUNT, 32'd4);
    expect_read(A_SAT_COUNT, 32'd4);
    if (!irq)
      fail("irq low with enabled status");
    expect_write(A_IRQ_STATUS, 32'h0A, OKAY);
    expect_read(A_IRQ_STATUS, 32'h05);
    expect_write(A_IRQ_STATUS, 32'h05, OKAY);
    expect_read(A_IRQ_STATUS, 32'h00);
    hclk_cycles(4);
    if (irq)
      fail("irq high with no status");

    $display("%0t: event in the cycle of its clearing write", $time);
    pulse_events(0, 0, 1, 0, 0);
    clear_race = 1'b1;
    expect_write(A_IRQ_STATUS, 32'h04, OKAY);
    clear_race = 1'b0;
    expect_read(A_IRQ_STATUS, 32'h04);
    expect_read(A_LINE_COUNT, 32'd3);
    expect_write(A_IRQ_STATUS, 32'h04, OKAY);
    expect_read(A_IRQ_STATUS, 32'h00);

    $display("%0t: counter limits", $time);
    pulse_many(65532, 0, 0, 1, 0, 0);
    expect_read(A_LINE_COUNT, 32'h0000_FFFF);
    pulse_events(0, 0, 1, 0, 0);
    expect_read(A_LINE_COUNT, 32'h0000_0000);
    pulse_many(32764, 1, 1, 0, 0, 0);
    pulse_events(1, 0, 0, 0, 0);
    expect_read(A_DROP_COUNT, 32'h0000_FFFD);
    pulse_events(1, 1, 0, 0, 0);
    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
    pulse_events(1, 0, 0, 0, 0);
    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
    pulse_events(0, 1, 0, 0, 0);
    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
    pulse_events(1, 1, 0, 0, 0);
    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
    pulse_many(32765, 0, 0, 0, 1, 1);
    expect_read(A_SAT_COUNT, 32'h0000_FFFE);
    pulse_events(0, 0, 0, 1, 1);
    expect_read(A_SAT_COUNT, 32'h0000_FFFF);
    pulse_events(0, 0, 0, 1, 0);
    expect_read(A_SAT_COUNT, 32'h0000_FFFF);

    $display("%0t: DROP_COUNT steps into its limit from 0xFFFE", $time);
    restart_core();
    expect_read(A_DROP_COUNT, 32'h0000_0000);
    pulse_many(32767, 1, 1, 0, 0, 0);
    expect_read(A_DROP_COUNT, 32'h0000_FFFE);
    pulse_events(1, 1, 0, 0, 0);
    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
    restart_core();
    pulse_many(65534, 0, 1, 0, 0, 0);
    expect_read(A_DROP_COUNT, 32'h0000_FFFE);
    pulse_events(0, 1, 0, 0, 0);
    expect_read(A_DROP_COUNT, 32'h0000_FFFF);
    pulse_many(40, 1, 1, 0, 0, 0);
    expect_read(A_DROP_COUNT, 32'h0000_FFFF);

    $display("%0t: reset synchronizer bypass", $time);
    test_mode = 1'b1;
    #1;
    if (core_rst_n !== 1'b1)
      fail("core reset in test mode with rst_n high");
    rst_n = 1'b0;
    #1;
    if (core_rst_n !== 1'b0)
      fail("test mode does not pass rst_n");
    rst_n = 1'b1;
    #1;
    if (core_rst_n !== 1'b1)
      fail("test mode does not release with rst_n");
    test_mode = 1'b0;
  endtask

  task automatic pulse_events(input bit hdr, input bit len, input bit line, input bit fsat, input bit isat);
    @(posedge clk_core);
    #1;
    hdr_error = hdr;
    len_error = len;
    line_sent_drive = line;
    fwd_sat = fsat;
    inv_sat = isat;
    @(posedge clk_core);
    #1;
    hdr_error = 1'b0;
    len_error = 1'b0;
    line_sent_drive = 1'b0;
    fwd_sat = 1'b0;
    inv_sat = 1'b0;
  endtask

  task automatic pulse_many(input integer n, input bit hdr, input bit len, input bit line, input bit fsat, input bit isat);
    @(posedge clk_core);
    #1;
    hdr_error = hdr;
    len_error = len;
    line_sent_drive = line;
    fwd_sat = fsat;
    inv_sat = isat;
    repeat (n) @(posedge clk_core);
    #1;
    hdr_error = 1'b0;
    len_error = 1'b0;
    line_sent_drive = 1'b0;
    fwd_sat = 1'b0;
    inv_sat = 1'b0;
  endtask

  // Reset the core alone between accesses and wait until its registers can be reached again
  task automatic restart_core;
    rst_n = 1'b0;
    hclk_cycles(4);
    rst_n = 1'b1;
    recover();
  endtask

  // Resets of each domain in mid-access

  integer outcome_ok = 0;
  integer outcome_error = 0;
  integer outcome_lost = 0;
  integer outcome_done_error = 0;

  // Note when hclk sees the core half down. After a core reset, software
  // waits for this before it waits for CORE_READY, since a short reset may
  // not have reached hclk yet when the first BRIDGE read is answered.
  reg ready_dropped = 1'b0;

  always @(posedge hclk)
    if (!h_core_ready)
      ready_dropped <= 1'b1;

  task automatic wait_ready_dropped;
    integer waited;
    waited = 0;
    while (!ready_dropped && waited < 200) begin
      @(posedge hclk);
      waited = waited + 1;
    end
    if (!ready_dropped)
      fail("core reset never seen from hclk");
  endtask

  // Bring the link up and the tables into reach
  task automatic recover;
    if (!stop_model)
      wait_ready_dropped();
    wait_core_ready();
    if (!stop_model)
      enter_stopped();
  endtask

  // Start a table write or read and assert one or both resets after a delay
  task automatic reset_during_access(input bit core, input bit host, input integer delay_ps, input integer width_ps);
    reg [13:0] addr;
    reg [31:0] value;
    bit write;
    bit resp;
    bit lost;
    reg [31:0] rdata;
    integer pick;
    pick = $urandom % 4;
    addr = (pick == 0) ? sigma_addr($urandom % 64) : (pick == 1) ? gain_addr($urandom % 16) : (pick == 2) ? replica_addr($urandom % 1024) : twiddle_addr($urandom % 256);
    write = ($urandom % 3 != 0);
    value = next_value(addr);
    if (write)
      issue_value(value);
    fork
      begin
        queue(write, addr, is_recon(addr) ? {16'h5555, value[15:0]} : value);
        bus_run();
        resp = x_resp[0];
        rdata = x_rdata[0];
        lost = x_lost[0];
      end
      begin
        #(delay_ps / 1000.0);
        if (core)
          rst_n = 1'b0;
        if (host)
          hresetn = 1'b0;
        #(width_ps / 1000.0);
        rst_n = 1'b1;
        if (host) begin
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      end
    join

    // Judge the outcome of the access
    if (lost) begin
      outcome_lost = outcome_lost + 1;
    end else if (resp == OKAY) begin
      outcome_ok = outcome_ok + 1;
      if (write && !written_count.exists(value))
        fail($sformatf("write 0x%04x lost but answered OKAY (reset after %0d ps for %0d ps)", addr, delay_ps, width_ps));
      if (!write && rdata !== table_word(addr))
        fail($sformatf("read 0x%04x answered OKAY with 0x%08x, table holds 0x%08x", addr, rdata, table_word(addr)));
    end else begin
      outcome_error = outcome_error + 1;
      if (write && written_count.exists(value))
        outcome_done_error = outcome_done_error + 1;
      if (!core && write && written_count.exists(value))
        fail($sformatf("write 0x%04x answered ERROR but done, with the core never reset", addr));
    end
  endtask

  // Access in the first cycle after a reset ends
  task automatic first_access_after_reset(input bit core, input bit host, input integer width_ps);
    reg [31:0] value;
    bit resp;
    reg [31:0] rdata;
    value = $urandom;
    if (core)
      rst_n = 1'b0;
    if (host)
      hresetn = 1'b0;
    #(width_ps / 1000.0);
    if (host) begin
      @(posedge hclk);
      #1;
      hresetn = 1'b1;
    end
    if (core)
      rst_n = 1'b1;
    #0.5;
    if (host) begin
      // hclk registers answer from the first cycle
      if (irq)
        fail("irq high after hresetn");
      queue(1'b1, A_SCRATCH, value);
      queue(1'b0, A_SCRATCH, 32'd0);
      queue(1'b1, A_TRIM, {22'd0, value[9:0]});
      queue(1'b0, A_TRIM, 32'd0);
      bus_run();
      if (x_resp[0] != OKAY || x_resp[1] != OKAY || x_rdata[1] != value)
        fail("SCRATCH write and read in the first cycles after hresetn");
      if (x_waits[0] != 0)
        fail("wait state on the first transfer after hresetn");
      scratch_model = value;
      if (core) begin
        if (x_resp[2] == OKAY && (x_resp[3] != OKAY || x_rdata[3] != {22'd0, value[9:0]}))
          fail("TRIM read back after both resets");
      end else begin
        if (x_resp[2] != OKAY || x_resp[3] != OKAY || x_rdata[3] != {22'd0, value[9:0]})
          fail($sformatf("core access after hresetn alone: %0d %0d 0x%08x", x_resp[2], x_resp[3], x_rdata[3]));
      end
    end else begin
      // a core access may end in ERROR while hclk has not seen the release
      queue(1'b1, A_TRIM, {22'd0, value[9:0]});
      queue(1'b0, A_TRIM, 32'd0);
      bus_run();
      if (x_resp[0] == OKAY && x_resp[1] == OKAY && x_rdata[1] != {22'd0, value[9:0]})
        fail("TRIM read back after rst_n");
      if (x_resp[0] == ERROR && x_resp[1] == OKAY && x_rdata[1] != 32'd0 && x_rdata[1] != {22'd0, value[9:0]})
        fail("TRIM holds a value that was not written");
      if (x_resp[0] == OKAY)
        outcome_ok = outcome_ok + 1;
      else
        outcome_error = outcome_error + 1;
    end
    if (core)
      stop_model = 1'b0;
    recover();
    expect_read(A_SCRATCH, scratch_model);
  endtask

  // Access while the core is held in reset ends with ERROR
  task automatic access_in_core_reset;
    rst_n = 1'b0;
    hclk_cycles(6);
    expect_read(A_BRIDGE, 32'h0000_0002);
    expect_read_error(A_TRIM);
    table_write(twiddle_addr(7), ERROR);
    expect_read(A_ID, 32'hBA0C0002);
    rst_n = 1'b1;
    stop_model = 1'b0;
    recover();
  endtask

  task automatic test_resets;
    integer r;
    integer kind;
    integer delay_ps;
    integer width_ps;
    integer widths [0:6];
    widths[0] = 300;
    widths[1] = 2_000;
    widths[2] = 9_000;
    widths[3] = 14_000;
    widths[4] = 31_000;
    widths[5] = 120_000;
    widths[6] = 700_000;

    recover();
    $display("%0t: access while the core is in reset", $time);
    access_in_core_reset();

    for (r = 0; r < rounds; r = r + 1) begin
      kind = r % 3;
      delay_ps = $urandom % 400_000;
      width_ps = widths[$urandom % 7];
      if (r % 10 == 0)
        $display("%0t: round %0d of %0d", $time, r, rounds);
      // vary the parity of the request toggle at the reset
      if ($urandom % 2 == 1)
        expect_read(A_LOADED, {28'd0, loaded_model});
      reset_during_access(kind != 1, kind != 0, delay_ps, width_ps);
      if (kind != 1)
        stop_model = 1'b0;
      recover();

      // every word that the bench wrote reads back
      table_write(twiddle_addr(r % 256), OKAY);
      table_check(twiddle_addr(r % 256));
      first_access_after_reset(kind != 1, kind != 0, widths[$urandom % 7]);
    end
    $display("reset outcomes: %0d OKAY, %0d ERROR (%0d of them done), %0d lost with the master", outcome_ok, outcome_error, outcome_done_error, outcome_lost);
  endtask

  // Main sequence

  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($urandom(seed));
    $display("ahb unit bench: test=%s seed=%0d core_ps=%0d phase_ps=%0d", test_name, seed, core_ps, phase_ps);
    #55;
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hclk_cycles(2);
    wait_core_ready();
    if (test_name == "regs")
      test_registers();
    else if (test_name == "resets")
      test_resets();
    else
      fail($sformatf("unknown test %s", test_name));
    hclk_cycles(10);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
