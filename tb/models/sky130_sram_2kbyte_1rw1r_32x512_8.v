// Model of sky130_sram_2kbyte_1rw1r_32x512_8
`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 9;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter T_HOLD = 1;

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input                   clk0;
  input                   csb0;
  input                   web0;
  input  [NUM_WMASKS-1:0] wmask0;
  input  [ADDR_WIDTH-1:0] addr0;
  input  [DATA_WIDTH-1:0] din0;
  output [DATA_WIDTH-1:0] dout0;
  input                   clk1;
  input                   csb1;
  input  [ADDR_WIDTH-1:0] addr1;
  output [DATA_WIDTH-1:0] dout1;

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg [DATA_WIDTH-1:0] dout0;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg [DATA_WIDTH-1:0] dout1;
  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  // Times of the last rising edges, and port 0 pins as they were after the last change
  realtime             clk0_rise;
  realtime             csb0_rise;
  realtime             web0_rise;
  realtime             pin_step;
  reg [ADDR_WIDTH-1:0] addr0_held;
  reg [DATA_WIDTH-1:0] din0_held;
  reg                  addr_moved;
  reg                  data_moved;
  reg [8*256-1:0]      instance_path;
  reg                  hold_checked;

  initial begin
    clk0_rise = -1.0;
    csb0_rise = -1.0;
    web0_rise = -1.0;
  end

  // The write-hold check below is made only where this macro holds a replica table (u_rep_e, u_rep_o),
  // whose contents a core reset keeps, so that a write moved by an asynchronous rst_n must not land at
  // another address or with other data. The other instances (line banks, ingress buffer) hold only lines in
  // flight, which a core reset discards, so a write that a reset moves there loses nothing. The instance is
  // found by the end of its hierarchical name; each checked instance says so at time 0.
  initial begin
    $sformat(instance_path, "%m");
    hold_checked = instance_path[8*16-1:0] == ".u_rep_e.u_macro"
        || instance_path[8*16-1:0] == ".u_rep_o.u_macro";
    if (hold_checked)
      $display("%m: write-hold check of port 0 on");
  end

  always @(posedge clk0)
    clk0_rise = $realtime;

  always @(posedge csb0)
    csb0_rise = $realtime;

  always @(posedge web0)
    web0_rise = $realtime;

  // Hold addr0 and din0 through a write, at a checked instance
  // A write is active in a time step when csb0 and web0 were both low at its start, so each is low now or
  // rose in that step; addr0 and din0 may then change only in a step with a rising edge of clk0. Events of
  // one step come in any order, so a change away from an edge is judged 1 ps later. Time 0 is left out,
  // where the pins take their first values, and so is a pin that held an unknown value, as in the four-state
  // reset simulation before the first reset.
  always @(addr0 or din0) begin
    pin_step = $realtime;
    if (hold_checked && pin_step > 0.0 && pin_step != clk0_rise) begin
      #(0.001);
      addr_moved = addr0 !== addr0_held && (^addr0_held) !== 1'bx;
      data_moved = din0 !== din0_held && (^din0_held) !== 1'bx;
      if (pin_step != clk0_rise && (csb0 === 1'b0 || csb0_rise == pin_step)
          && (web0 === 1'b0 || web0_rise == pin_step) && (addr_moved || data_moved)) begin
        if (addr_moved)
          $display("BENCH FAIL %m: addr0 changed from 0x%0h to 0x%0h at %0.3f ns, between clk0 edges, during a write",
                   addr0_held, addr0, pin_step);
        if (data_moved)
          $display("BENCH FAIL %m: din0 changed from 0x%08h to 0x%08h at %0.3f ns, between clk0 edges, during a write",
                   din0_held, din0, pin_step);
        $fatal(1, "port 0 pins of %m changed during a write");
      end
    end
    addr0_held = addr0;
    din0_held = din0;
  end

  // Register port 0 inputs and drop the old read data
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // Register port 1 inputs and drop the old read data
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // Write port 0 by byte
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
  end

  // Read port 0
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg)
      dout0 <= #(DELAY) mem[addr0_reg];
  end

  // Read port 1
  // A read of the word that port 0 writes in the same cycle returns X, since the kit leaves it undefined.
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg)
        dout1 <= #(DELAY) {DATA_WIDTH{1'bx}};
      else
        dout1 <= #(DELAY) mem[addr1_reg];
    end
  end

endmodule
