// AHB-Lite register slave
module ahb_regs (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [13:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire        hresp,
  output reg  [31:0] hrdata,
  input  wire        irq_pending,
  output wire        irq,
  output wire        h_req,
  output reg         h_write,
  output reg  [13:2] h_addr,
  output wire [31:0] h_wdata,
  input  wire        h_done,
  input  wire        h_error,
  input  wire [31:0] h_rdata,
  input  wire        h_core_ready,
  input  wire        h_core_in_reset
);

  localparam [31:0] ID_VALUE = 32'hBA0C0002;

  localparam [2:0] ST_IDLE      = 3'd0;
  localparam [2:0] ST_CORE_REQ  = 3'd1;
  localparam [2:0] ST_CORE_WAIT = 3'd2;
  localparam [2:0] ST_ERROR1    = 3'd3;
  localparam [2:0] ST_ERROR2    = 3'd4;

  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg         scratch_write;
  reg  [31:0] scratch;
  reg  [31:0] local_rdata;

  wire        transfer;
  wire        word_access;
  wire        local_page;
  wire        local_hole;
  wire        bad_access;
  wire [31:0] scratch_now;

  // Decode the address phase
  assign transfer = hsel & htrans[1] & hready;
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign local_page = (haddr[13:4] == 10'd0);
  assign local_hole = local_page & (haddr[3:2] == 2'b11);
  assign bad_access = !word_access | local_hole;

  // Drive the response
  assign hreadyout = (state == ST_IDLE) | (state == ST_ERROR2);
  assign hresp = (state == ST_ERROR1) | (state == ST_ERROR2);

  // Step the transfer
  always @(*) begin
    state_next = state;
    case (state)
      ST_CORE_REQ: state_next = ST_CORE_WAIT;
      ST_CORE_WAIT:
        if (h_done)
          state_next = h_error ? ST_ERROR1 : ST_IDLE;
      ST_ERROR1: state_next = ST_ERROR2;
      default:
        if (!transfer)
          state_next = ST_IDLE;
        else if (bad_access)
          state_next = ST_ERROR1;
        else if (local_page)
          state_next = ST_IDLE;
        else
          state_next = ST_CORE_REQ;
    endcase
  end

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      state <= ST_IDLE;
    else
      state <= state_next;

  // Mark a SCRATCH write for its data phase
  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      scratch_write <= 1'b0;
    else
      scratch_write <= hreadyout & transfer & hwrite & word_access & (haddr[13:2] == 12'd1);

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      scratch <= 32'd0;
    else if (scratch_write)
      scratch <= hwdata;

  // Forward a SCRATCH write to a read that follows it at once
  assign scratch_now = scratch_write ? hwdata : scratch;

  // Select the hclk register
  always @(*)
    case (haddr[3:2])
      2'd0: local_rdata = ID_VALUE;
      2'd1: local_rdata = scratch_now;
      default: local_rdata = {30'd0, h_core_in_reset, h_core_ready};
    endcase

  // Load read data at the address phase or at the core's answer
  always @(posedge hclk)
    if (hreadyout & transfer & local_page)
      hrdata <= local_rdata;
    else if ((state == ST_CORE_WAIT) & h_done)
      hrdata <= h_rdata;

  // Hold the core access for the bridge
  always @(posedge hclk)
    if (hreadyout & transfer) begin
      h_write <= hwrite;
      h_addr <= haddr[13:2];
    end

  assign h_req = (state == ST_CORE_REQ);
  assign h_wdata = hwdata;

  // Synchronize the interrupt
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(irq_pending),
    .q(irq)
  );

endmodule
