// CFR engine package

package cfr_pkg;

  // Transform geometry
  localparam int STAGES = 5;
  localparam int BUTTERFLIES = 256;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int TRANSFORM_LATENCY = 11;

  // Bank word, I in the low part
  localparam int PART_WIDTH = 17;
  localparam int WORD_WIDTH = 2 * PART_WIDTH;

  // Reverse the five base-4 digits of a position
  function automatic logic [9:0] rev(input logic [9:0] position);
    return {position[1:0], position[3:2], position[5:4], position[7:6], position[9:8]};
  endfunction

  // Add the five base-4 digits of a position
  function automatic logic [3:0] digitsum(input logic [9:0] position);
    return 4'(position[1:0]) + 4'(position[3:2]) + 4'(position[5:4]) + 4'(position[7:6]) + 4'(position[9:8]);
  endfunction

endpackage
