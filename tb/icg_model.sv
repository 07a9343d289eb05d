`timescale 1ns/1ps

// stands in for the kit's clock gate in Verilator builds of the testbench outside sign-off, which
// supplies its own cell models
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
