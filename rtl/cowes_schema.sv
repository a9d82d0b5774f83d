// Schema table
module cowes_schema (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [7:0]   rd_row,
  output logic [127:0] rd_data,
  input  logic         wr_en,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data
);

  logic       enable;
  logic [7:0] address;

  // Share the address, write first
  assign enable = rd_en | wr_en;
  assign address = wr_en ? wr_row : rd_row;

  cowes_sram_256x64 u_low (
    .clk        (clk),
    .enable     (enable),
    .write      (wr_en),
    .address    (address),
    .write_data (wr_data[63:0]),
    .read_data  (rd_data[63:0])
  );

  cowes_sram_256x64 u_high (
    .clk        (clk),
    .enable     (enable),
    .write      (wr_en),
    .address    (address),
    .write_data (wr_data[127:64]),
    .read_data  (rd_data[127:64])
  );

endmodule
