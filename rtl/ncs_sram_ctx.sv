// Context memory of a bank: two 128x64 macros side by side as 128 words of 128 bits.
module ncs_sram_ctx (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [6:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram7_128x64 u_low (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  fakeram7_128x64 u_high (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

endmodule
