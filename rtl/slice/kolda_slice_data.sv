module kolda_slice_data (
  input  logic         clk,
  input  logic         read_valid,
  input  logic         write_valid,
  input  logic [6:0]   set,
  input  logic [1:0]   way,
  input  logic [255:0] fill_data,
  output logic [255:0] sector
);

  logic         access;
  logic [1:0]   row_enable;
  logic [7:0]   address;
  logic         row_select;
  logic [255:0] row0_data;
  logic [255:0] row1_data;

  // address and enables
  assign access = read_valid | write_valid;
  assign row_enable[0] = access & ~way[1];
  assign row_enable[1] = access & way[1];
  assign address = {set, way[0]};

  // row 0 holds ways 0 and 1
  kolda_data_ram u_row0_low (
    .clk          (clk),
    .enable       (row_enable[0]),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (fill_data[127:0]),
    .read_data    (row0_data[127:0])
  );

  kolda_data_ram u_row0_high (
    .clk          (clk),
    .enable       (row_enable[0]),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (fill_data[255:128]),
    .read_data    (row0_data[255:128])
  );

  // row 1 holds ways 2 and 3
  kolda_data_ram u_row1_low (
    .clk          (clk),
    .enable       (row_enable[1]),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (fill_data[127:0]),
    .read_data    (row1_data[127:0])
  );

  kolda_data_ram u_row1_high (
    .clk          (clk),
    .enable       (row_enable[1]),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (fill_data[255:128]),
    .read_data    (row1_data[255:128])
  );

  // row select
  always_ff @(posedge clk) begin
    row_select <= way[1];
  end

  assign sector = row_select ? row1_data : row0_data;

endmodule
