// SRAM wrapper for the mutant proofs, with the macro cut out at its enabled pins.
module rsu_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // The macro reads only the enabled port's address, and only the masked bits of the data, so two
  // designs that agree on these pins in every cycle hold the same words and read the same data.
  proof_sram_cut u_cut (
    .read_enable  (read_enable),
    .read_addr    (read_enable ? read_addr : 6'd0),
    .write_enable (write_enable),
    .write_addr   (write_enable ? write_addr : 6'd0),
    .write_data   (write_enable ? write_data & write_mask : 64'd0),
    .write_mask   (write_enable ? write_mask : 64'd0),
    .read_data    (read_data)
  );

endmodule
