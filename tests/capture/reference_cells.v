`timescale 1ns/1ps

// REGISTER MODEL
// The kit's flop models hold their state inside a UDP, which a testbench cannot deposit. The
// models below stand in for the flop cells of the synthesized netlist. They are read as sources,
// so they replace the kit's library cells of the same name, and they keep the state in a variable
// with the UDP's edge and reset behaviour and its unit delay.
module capture_register #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  wire clock,
  input  wire data,
  input  wire reset,
  output wire q
);

  logic state;
  logic clock_last = 1'bx;
  wire  next_state = (reset === 1'b1) ? RESET_VALUE : (reset === 1'b0) ? data : 1'bx;

  assign q = state;

  always @(clock or reset) begin
    if (reset === 1'b1) begin
      state <= #1 RESET_VALUE;
    end else if (reset !== 1'b0) begin
      state <= #1 (state === RESET_VALUE) ? state : 1'bx;
    end else if (clock_last === 1'b0 && clock === 1'b1) begin
      state <= #1 data;
    end else if ((clock_last === 1'b0 && clock !== 1'b0) || (clock_last !== 1'b1 && clock === 1'b1)) begin
      state <= #1 (data === state) ? state : 1'bx;
    end
    clock_last = clock;
  end

endmodule

// FLOP CELLS
module sky130_fd_sc_hd__dfxtp_1 (output Q, input CLK, input D);
  capture_register register (.clock(CLK), .data(D), .reset(1'b0), .q(Q));
endmodule

module sky130_fd_sc_hd__dfxtp_2 (output Q, input CLK, input D);
  capture_register register (.clock(CLK), .data(D), .reset(1'b0), .q(Q));
endmodule

module sky130_fd_sc_hd__dfxtp_4 (output Q, input CLK, input D);
  capture_register register (.clock(CLK), .data(D), .reset(1'b0), .q(Q));
endmodule

module sky130_fd_sc_hd__dfrtp_1 (output Q, input CLK, input D, input RESET_B);
  capture_register register (.clock(CLK), .data(D), .reset(~RESET_B), .q(Q));
endmodule

module sky130_fd_sc_hd__dfrtp_2 (output Q, input CLK, input D, input RESET_B);
  capture_register register (.clock(CLK), .data(D), .reset(~RESET_B), .q(Q));
endmodule

module sky130_fd_sc_hd__dfrtp_4 (output Q, input CLK, input D, input RESET_B);
  capture_register register (.clock(CLK), .data(D), .reset(~RESET_B), .q(Q));
endmodule

module sky130_fd_sc_hd__dfstp_1 (output Q, input CLK, input D, input SET_B);
  capture_register #(.RESET_VALUE(1'b1)) register (.clock(CLK), .data(D), .reset(~SET_B), .q(Q));
endmodule

module sky130_fd_sc_hd__dfstp_2 (output Q, input CLK, input D, input SET_B);
  capture_register #(.RESET_VALUE(1'b1)) register (.clock(CLK), .data(D), .reset(~SET_B), .q(Q));
endmodule

module sky130_fd_sc_hd__dfstp_4 (output Q, input CLK, input D, input SET_B);
  capture_register #(.RESET_VALUE(1'b1)) register (.clock(CLK), .data(D), .reset(~SET_B), .q(Q));
endmodule

module sky130_fd_sc_hd__edfxtp_1 (output Q, input CLK, input D, input DE);
  wire selected = (DE === 1'b1) ? D : (DE === 1'b0 || D === Q) ? Q : 1'bx;
  capture_register register (.clock(CLK), .data(selected), .reset(1'b0), .q(Q));
endmodule

// MACROS
// The patterns set no macro contents. The testbench sets the read word (dout0) before the
// capture edge, as the scan run does in the kit's models, and port 1 stays unknown.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output logic [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
  assign dout1 = 'x;
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output logic [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
  assign dout1 = 'x;
endmodule
