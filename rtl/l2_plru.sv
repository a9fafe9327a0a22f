// Tree pseudo-LRU bits of one bank and the victim choice
module l2_plru
  import l2_pkg::*;
(
  input  logic             clk,

  // victim for the set in T1
  input  logic [SET_W-1:0] read_set,
  input  logic [WAYS-1:0]  valid_ways,
  input  logic [WAYS-1:0]  reserved_ways,
  output logic [WAYS-1:0]  victim,
  output logic [WAYS-1:0]  tree_victim,
  output logic             invalid_free,

  // update after a hit or an install, or clear after reset
  input  logic             write,
  input  logic             clear,
  input  logic [SET_W-1:0] write_set,
  input  logic [WAYS-1:0]  write_way
);

  // Bit 0 is the root, 1 and 2 the halves, 3 to 6 the pairs. A bit points
  // to the side that holds the next victim, 0 to the lower ways.
  logic [SETS-1:0][6:0] bits;

  // path of the touched way points away from it
  logic [2:0] way_number;
  logic [6:0] updated;

  always_comb begin
    way_number = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (write_way[way])
        way_number = 3'(way);
    end
  end

  always_comb begin
    updated = bits[write_set];
    updated[0] = ~way_number[2];
    updated[1 + way_number[2]] = ~way_number[1];
    updated[3 + way_number[2:1]] = ~way_number[0];
  end

  always_ff @(posedge clk) begin
    if (write)
      bits[write_set] <= clear ? 7'd0 : updated;
  end

  // The victim is the first invalid way that no fill has reserved, else the
  // tree's way. The walk turns away from a side whose ways are all reserved.
  logic [WAYS-1:0] invalid;
  logic [WAYS-1:0] first_invalid;
  logic [WAYS-1:0] open;
  logic [6:0]      node;
  logic            upper;
  logic            upper_pair;
  logic            upper_way;
  logic [1:0]      half;
  logic [3:0]      quarter;

  assign invalid = ~valid_ways & ~reserved_ways;
  assign first_invalid = invalid & ~(invalid - 1'b1);
  assign open = ~reserved_ways;
  assign node = bits[read_set];

  always_comb begin
    upper = node[0] ? (|open[7:4]) : ~(|open[3:0]);
    quarter = upper ? open[7:4] : open[3:0];
    upper_pair = node[1 + upper] ? (|quarter[3:2]) : ~(|quarter[1:0]);
    half = upper_pair ? quarter[3:2] : quarter[1:0];
    upper_way = node[3 + {upper, upper_pair}] ? half[1] : ~half[0];
    tree_victim = '0;
    tree_victim[{upper, upper_pair, upper_way}] = 1'b1;
  end

  assign invalid_free = |invalid;
  assign victim = invalid_free ? first_invalid : tree_victim;

endmodule
