// ============================================================================
// faulty_sram_512x64.sv
// 512x64 macro model with injectable cell faults
// ============================================================================
//
// Stands in for the PDK's RM_IHPSG13_1P_512x64_c2_bm_bist in the MBIST fault
// check. The storage is the PDK's own behavioural core, compiled from the
// PDK with FUNCTIONAL defined. Faults act on the data written into the one
// faulty word, which is exact here because every write is a whole word.

`timescale 1ns/1ps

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

  // Fault kinds
  localparam int FAULT_NONE       = 0;
  localparam int FAULT_STUCK      = 1;
  localparam int FAULT_TRANSITION = 2;
  localparam int FAULT_COUPLING   = 3;

  // Set by the testbench for one instance
  int         fault_kind      = FAULT_NONE;
  logic [8:0] fault_address   = '0;
  int         fault_bit       = 0;
  logic       fault_value     = 1'b0;
  int         aggressor_bit   = 0;

  logic        victim_q;
  logic [63:0] din_faulty;
  logic [63:0] bist_din_faulty;
  logic        write_mux;
  logic [8:0]  address_mux;
  logic [63:0] din_mux;

  function automatic logic [63:0] inject(input logic [8:0] address, input logic [63:0] data, input logic victim);
    logic [63:0] word;
    word = data;
    if (address == fault_address) begin
      case (fault_kind)
        FAULT_STUCK: begin
          word[fault_bit] = fault_value;
        end
        FAULT_TRANSITION: begin
          if (victim == 1'b0 && data[fault_bit] == 1'b1) begin
            word[fault_bit] = 1'b0;
          end
        end
        FAULT_COUPLING: begin
          if (data[aggressor_bit] == 1'b0) begin
            word[fault_bit] = 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
    return word;
  endfunction

  assign din_faulty      = inject(A_ADDR, A_DIN, victim_q);
  assign bist_din_faulty = inject(A_BIST_ADDR, A_BIST_DIN, victim_q);

  // Stored value of the faulty cell, for the transition fault
  assign write_mux   = A_BIST_EN ? (A_BIST_MEN & A_BIST_WEN) : (A_MEN & A_WEN);
  assign address_mux = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din_mux     = A_BIST_EN ? bist_din_faulty : din_faulty;

  always @(posedge A_CLK) begin
    if (write_mux && address_mux == fault_address) begin
      victim_q <= din_mux[fault_bit];
    end
  end

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (din_faulty),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (bist_din_faulty),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
