// Deskew lane
module deskew_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic [45:0] lane_data,
  input  logic        lane_valid,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [4:0]  write_address,
  output logic [45:0] read_word
);

  logic [45:0] ram_data;

  // advance the write pointer on every word
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
    end else if (lane_valid) begin
      write_address <= write_address + 5'd1;
    end
  end

  // write straight from the partition read register
  deskew_ram u_ram (
    .clk(clk),
    .write_enable(lane_valid),
    .write_address(write_address),
    .write_data(lane_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(ram_data)
  );

  // read data register
  always_ff @(posedge clk) begin
    read_word <= ram_data;
  end

endmodule
