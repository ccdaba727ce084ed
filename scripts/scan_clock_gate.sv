// Models of the kit's integrated clock gates, which the Liberty-derived cell models leave out.
`define RSU_CLOCK_GATE(name) \
module name ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable_latched; \
  always_latch begin \
    if (!CLK) begin \
      enable_latched = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

`RSU_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`RSU_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`RSU_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`RSU_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`RSU_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`RSU_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`RSU_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`RSU_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`RSU_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
