// Transform bank address

module cfr_transform_address (
  input  logic [2:0] digit,
  input  logic [7:0] butterfly,
  input  logic [1:0] lane,
  output logic [7:0] address
);

  // Put the lane at digit - 1 of the address, with the butterfly digits below it shifted down
  assign address[7:6] = (digit == 3'd4) ? lane : butterfly[7:6];
  assign address[5:4] = (digit == 3'd3) ? lane : (digit == 3'd4) ? butterfly[7:6] : butterfly[5:4];
  assign address[3:2] = (digit == 3'd2) ? lane : (digit > 3'd2) ? butterfly[5:4] : butterfly[3:2];
  assign address[1:0] = (digit == 3'd1) ? lane : (digit > 3'd1) ? butterfly[3:2] : butterfly[1:0];

endmodule
