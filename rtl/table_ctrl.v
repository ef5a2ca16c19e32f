// Core registers and table access
module table_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        req_valid,
  input  wire        req_write,
  input  wire [13:2] req_addr,
  input  wire [31:0] req_wdata,
  output reg         resp_valid,
  output reg         resp_error,
  output reg  [31:0] resp_rdata,
  output wire        accept_open,
  output wire [9:0]  cfg_trim,
  output wire [5:0]  cfg_ref_exp,
  output reg         stopped,
  output reg         table_port,
  input  wire        seq_idle,
  input  wire        ib_empty,
  input  wire        at_boundary,
  input  wire        unpack_busy,
  input  wire        recon_busy,
  input  wire        hdr_error,
  input  wire        len_error,
  input  wire        line_sent,
  input  wire        fwd_sat,
  input  wire        inv_sat,
  output reg         irq_pending,
  output reg         tab_we,
  output wire        tab_sel,
  output wire [5:0]  tab_addr,
  output wire [15:0] tab_wdata,
  input  wire [15:0] tab_rdata,
  output reg         tp_rep_en_e,
  output reg         tp_rep_en_o,
  output reg         tp_tw_en,
  output wire        tp_we,
  output reg  [8:0]  tp_addr,
  output wire [31:0] tp_wdata,
  input  wire [31:0] rep_rdata_e,
  input  wire [31:0] rep_rdata_o,
  input  wire [31:0] tw_rdata
);

  // Register word addresses (byte address / 4)
  localparam [3:0] WORD_CTRL       = 4'd4;
  localparam [3:0] WORD_STATUS     = 4'd5;
  localparam [3:0] WORD_LOADED     = 4'd6;
  localparam [3:0] WORD_TRIM       = 4'd7;
  localparam [3:0] WORD_REF_EXP    = 4'd8;
  localparam [3:0] WORD_IRQ_STATUS = 4'd9;
  localparam [3:0] WORD_IRQ_ENABLE = 4'd10;
  localparam [3:0] WORD_LINE_COUNT = 4'd11;
  localparam [3:0] WORD_DROP_COUNT = 4'd12;
  localparam [3:0] WORD_SAT_COUNT  = 4'd13;

  reg         access_busy;
  reg  [2:0]  access_step;
  reg         access_write;
  reg  [13:2] access_addr;
  reg  [31:0] access_wdata;

  reg         ctrl_stop;
  reg  [3:0]  loaded;
  reg  [9:0]  trim;
  reg  [5:0]  ref_exp;
  reg  [4:0]  irq_status;
  reg  [4:0]  irq_enable;
  reg  [15:0] line_count;
  reg  [15:0] drop_count;
  reg  [15:0] sat_count;
  reg  [31:0] register_rdata;

  wire        register_space;
  wire        register_hit;
  wire        sigma_hit;
  wire        gain_hit;
  wire        replica_hit;
  wire        twiddle_hit;
  wire        recon_access;
  wire        sram_access;
  wire        replica_odd;
  wire        first_step;
  wire        answer;
  wire        access_error;
  reg  [31:0] answer_rdata;
  wire        register_write;
  wire        pipeline_empty;
  wire        enter_stopped;
  wire        stopped_next;
  wire [4:0]  irq_event;
  wire [4:0]  irq_clear;
  wire [16:0] drop_sum;
  wire [16:0] sat_sum;

  // Take the request
  always @(posedge clk)
    if (req_valid) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      access_busy <= 1'b0;
    else if (req_valid)
      access_busy <= 1'b1;
    else if (resp_valid)
      access_busy <= 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      access_step <= 3'd0;
    else if (req_valid)
      access_step <= 3'd0;
    else if (access_busy)
      access_step <= access_step + 3'd1;

  // Decode the address
  assign register_space = (access_addr[13:6] == 8'h00);
  assign register_hit = register_space & (access_addr[5:2] >= WORD_CTRL) & (access_addr[5:2] <= WORD_SAT_COUNT);
  assign sigma_hit = (access_addr[13:8] == 6'b010000);
  assign gain_hit = (access_addr[13:6] == 8'b01000100);
  assign replica_hit = (access_addr[13:12] == 2'b10);
  assign twiddle_hit = (access_addr[13:10] == 4'b1100);
  assign replica_odd = ^access_addr[11:2];

  // Allow tables only while stopped
  assign recon_access = (sigma_hit | gain_hit) & stopped;
  assign sram_access = (replica_hit | twiddle_hit) & stopped;
  assign access_error = !register_hit & !recon_access & !sram_access;

  // Select the answer from the registers at once, from the register files one
  // cycle later and from the SRAMs when their read registers hold the word
  assign first_step = access_busy & (access_step == 3'd0);
  assign answer = access_busy & !resp_valid & (((register_hit | access_error) & (access_step == 3'd0)) | (recon_access & (access_step == 3'd1)) | (sram_access & (access_step == 3'd3)));

  always @(*)
    if (recon_access)
      answer_rdata = {16'd0, tab_rdata};
    else if (twiddle_hit)
      answer_rdata = tw_rdata;
    else if (replica_hit)
      answer_rdata = replica_odd ? rep_rdata_o : rep_rdata_e;
    else
      answer_rdata = register_rdata;

  // Register the answer here, next to its sources, so that no table read
  // crosses to the bridge in the cycle that selects it
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      resp_valid <= 1'b0;
    else
      resp_valid <= answer;

  always @(posedge clk)
    if (answer) begin
      resp_error <= access_error;
      resp_rdata <= answer_rdata;
    end

  // Drive the register-file port
  assign tab_sel = access_addr[8];
  assign tab_addr = access_addr[7:2];
  assign tab_wdata = access_wdata[15:0];

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      tab_we <= 1'b0;
    else
      tab_we <= first_step & recon_access & access_write;

  // Drive SRAM port 0: replica word a at bank parity(a), row a[9:1]
  assign tp_we = access_write;
  assign tp_wdata = access_wdata;

  always @(posedge clk)
    if (replica_hit)
      tp_addr <= access_addr[11:3];
    else
      tp_addr <= {1'b0, access_addr[9:2]};

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tp_rep_en_e <= 1'b0;
      tp_rep_en_o <= 1'b0;
      tp_tw_en <= 1'b0;
    end else begin
      tp_rep_en_e <= first_step & sram_access & replica_hit & !replica_odd;
      tp_rep_en_o <= first_step & sram_access & replica_hit & replica_odd;
      tp_tw_en <= first_step & sram_access & twiddle_hit;
    end

  // Write the registers
  assign register_write = first_step & register_hit & access_write;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ctrl_stop <= 1'b0;
      loaded <= 4'd0;
      trim <= 10'd0;
      ref_exp <= 6'd0;
      irq_enable <= 5'd0;
    end else if (register_write) begin
      case (access_addr[5:2])
        WORD_CTRL: ctrl_stop <= access_wdata[0];
        WORD_LOADED: loaded <= access_wdata[3:0];
        WORD_TRIM: trim <= access_wdata[9:0];
        WORD_REF_EXP: ref_exp <= access_wdata[5:0];
        WORD_IRQ_ENABLE: irq_enable <= access_wdata[4:0];
        default: ;
      endcase
    end

  // Read the registers
  always @(*)
    case (access_addr[5:2])
      WORD_CTRL: register_rdata = {31'd0, ctrl_stop};
      WORD_STATUS: register_rdata = {28'd0, !pipeline_empty, ctrl_stop, (loaded != 4'hF), stopped};
      WORD_LOADED: register_rdata = {28'd0, loaded};
      WORD_TRIM: register_rdata = {22'd0, trim};
      WORD_REF_EXP: register_rdata = {26'd0, ref_exp};
      WORD_IRQ_STATUS: register_rdata = {27'd0, irq_status};
      WORD_IRQ_ENABLE: register_rdata = {27'd0, irq_enable};
      WORD_LINE_COUNT: register_rdata = {16'd0, line_count};
      WORD_DROP_COUNT: register_rdata = {16'd0, drop_count};
      default: register_rdata = {16'd0, sat_count};
    endcase

  // Enter the stopped state once the block has drained, and hold it until
  // STOP is cleared
  assign pipeline_empty = at_boundary & ib_empty & seq_idle & !unpack_busy & !recon_busy;
  assign enter_stopped = ctrl_stop & !stopped & pipeline_empty;

  assign stopped_next = ctrl_stop & (stopped | pipeline_empty);

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      stopped <= 1'b0;
    else
      stopped <= stopped_next;

  // Hand the twiddle port to the tables with a copy of stopped that has no
  // reset. It clears on the first edge in reset, so that an assertion of
  // rst_n never moves the address of a table write in flight.
  always @(posedge clk)
    table_port <= stopped_next;

  assign accept_open = (loaded == 4'hF) & !ctrl_stop;
  assign cfg_trim = trim;
  assign cfg_ref_exp = ref_exp;

  // Set event bits; an event wins over a clearing write in the same cycle
  assign irq_event = {enter_stopped, fwd_sat | inv_sat, line_sent, len_error, hdr_error};
  assign irq_clear = (register_write & (access_addr[5:2] == WORD_IRQ_STATUS)) ? access_wdata[4:0] : 5'd0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      irq_status <= 5'd0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_event;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      irq_pending <= 1'b0;
    else
      irq_pending <= |(irq_status & irq_enable);

  // Count events; DROP_COUNT and SAT_COUNT stick at their maximum
  assign drop_sum = {1'b0, drop_count} + {16'd0, hdr_error} + {16'd0, len_error};
  assign sat_sum = {1'b0, sat_count} + {16'd0, fwd_sat} + {16'd0, inv_sat};

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      line_count <= 16'd0;
      drop_count <= 16'd0;
      sat_count <= 16'd0;
    end else begin
      line_count <= line_count + {15'd0, line_sent};
      drop_count <= drop_sum[15:0] | {16{drop_sum[16]}};
      sat_count <= sat_sum[15:0] | {16{sat_sum[16]}};
    end

endmodule
