module dce_count_sum
  import dce_pkg::*;
(
  input  logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0] groups,
  output logic [COUNT_BITS-1:0]                         count
);

  // balanced adder tree, node n sums nodes 2n and 2n+1
  logic [COUNT_BITS-1:0] node [1:2*COUNT_GROUPS-1];

  for (genvar g = 0; g < COUNT_GROUPS; g++) begin : gen_leaf
    assign node[COUNT_GROUPS+g] = COUNT_BITS'(groups[g]);
  end

  for (genvar n = 1; n < COUNT_GROUPS; n++) begin : gen_node
    assign node[n] = node[2*n] + node[2*n+1];
  end

  assign count = node[1];

endmodule
