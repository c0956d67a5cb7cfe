// SRAM macro models with a planted cell
`timescale 1ns/1ps

// The testbench plants a stuck cell here to check that BIST finds it.
// A width of 0 plants none, and the macros then behave as the PDK's model.
package sram_fault;

  int unsigned width = 0;
  int unsigned address = 0;
  int unsigned bit_index = 0;
  bit value = 1'b0;

endpackage

// The testbench opens this log around its power window and counts each
// macro's accesses in the window afterwards.
package sram_access;

  bit logging = 1'b0;
  real time_ns [$];
  string macro [$];
  bit is_write [$];

endpackage

module sram_planted_cell #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 8
) (
  input  wire                    A_CLK,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire [ADDRESS_BITS-1:0] A_ADDR,
  input  wire [WIDTH-1:0]        A_DIN,
  input  wire                    A_DLY,
  output wire [WIDTH-1:0]        A_DOUT,
  input  wire [WIDTH-1:0]        A_BM,
  input  wire                    A_BIST_CLK,
  input  wire                    A_BIST_EN,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  wire [WIDTH-1:0]        A_BIST_DIN,
  input  wire [WIDTH-1:0]        A_BIST_BM
);

  wire [WIDTH-1:0]        core_dout;
  wire                    clock;
  wire                    enable;
  wire                    write;
  wire                    read;
  wire [ADDRESS_BITS-1:0] address;
  logic                   cell_shown = 1'b0;
  logic [WIDTH-1:0]       cell_mask = '0;
  logic                   cell_value = 1'b0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (ADDRESS_BITS)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Follow the port that the macro uses
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  // Log each access while the testbench asks for it
  string instance_name;

  initial instance_name = $sformatf("%m");

  always @(posedge clock) begin
    if (sram_access::logging && enable && (read || write)) begin
      sram_access::time_ns.push_back($realtime);
      sram_access::macro.push_back(instance_name);
      sram_access::is_write.push_back(write);
    end
  end

  // Show the stuck cell after a read of its word
  // A read with a write returns the written data, as the PDK's model does,
  // so only a plain read shows what the cell holds.
  always @(posedge clock) begin
    if (enable && read) begin
      cell_shown <= !write && (sram_fault::width == WIDTH) && (32'(address) == sram_fault::address);
      cell_mask <= WIDTH'(1) << sram_fault::bit_index;
      cell_value <= sram_fault::value;
    end
  end

  assign A_DOUT = cell_shown ? ((core_dout & ~cell_mask) | (cell_value ? cell_mask : '0)) : core_dout;

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  sram_planted_cell #(
    .WIDTH        (32),
    .ADDRESS_BITS (8)
  ) u_model (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_planted_cell #(
    .WIDTH        (64),
    .ADDRESS_BITS (9)
  ) u_model (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
