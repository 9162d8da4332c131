// Formal stand-ins for the mutant equivalence proofs (scripts/prove_mutants.py). Not for
// synthesis or simulation.
//
// The clock-gate cell is left as a black box: the proof script replaces every clock gate by
// an enable on the registers behind it, which is the cell's function at the rising edge in a
// single-clock design (its latch holds ENA | SE from the low phase before the edge).
//
// Each memory macro keeps its registered read port, but its array is cut away: the word read
// comes from a free input of the miter that the original and the mutant share, and the port's
// addresses and write data become outputs of the miter that must agree. A shared free word is
// a superset of what one array, written alike in both designs, can return, so a proof with it
// holds for the real macros too. It says nothing about a read of a word written at the same
// edge, which both designs then see as the same free word.
(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

(* blackbox *)
module formal_memory_port #(
  parameter int A = 7
) (
  input  logic [A-1:0] raddr,
  input  logic         wen,
  input  logic [A-1:0] waddr,
  input  logic [63:0]  wdata,
  output logic [63:0]  value
);
endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] value;

  formal_memory_port #(.A(7)) u_port (
    .raddr (raddr_in),
    .wen   (wen_in),
    .waddr (wen_in ? waddr_in : 7'd0),
    .wdata (wen_in ? (wdata_in & wmask_in) : 64'd0),
    .value (value)
  );

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= value;
  end

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] value;
  logic        write;

  assign write = ce_in && we_in;

  formal_memory_port #(.A(8)) u_port (
    .raddr (addr_in),
    .wen   (write),
    .waddr (write ? addr_in : 8'd0),
    .wdata (write ? wd_in : 64'd0),
    .value (value)
  );

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= value;
  end

endmodule
