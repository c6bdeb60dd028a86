module dce_count_groups
  import dce_pkg::*;
(
  input  logic [COLUMNS-1:0]                             bits,
  output logic [COUNT_GROUPS-1:0][GROUP_COUNT_BITS-1:0]  groups
);

  // balanced adder tree per group, node n sums nodes 2n and 2n+1
  for (genvar g = 0; g < COUNT_GROUPS; g++) begin : gen_group
    logic [GROUP_COUNT_BITS-1:0] node [1:2*GROUP_COLUMNS-1];

    for (genvar c = 0; c < GROUP_COLUMNS; c++) begin : gen_leaf
      assign node[GROUP_COLUMNS+c] = GROUP_COUNT_BITS'(bits[GROUP_COLUMNS*g+c]);
    end

    for (genvar n = 1; n < GROUP_COLUMNS; n++) begin : gen_node
      assign node[n] = node[2*n] + node[2*n+1];
    end

    assign groups[g] = node[1];
  end

endmodule
