// Cluster packer

module rsu_cluster_packer
  import rsu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [1:0]                       tile_id,
  input  logic [TILE_COLUMNS-1:0]          head_valid,
  input  logic [TILE_COLUMNS*ADDR_WIDTH-1:0] head_addr,
  input  logic [TILE_COLUMNS*BC_WIDTH-1:0] head_bc,
  input  logic                             grant_valid,
  input  logic [TILE_COLUMNS-1:0]          grant,
  output logic                             take,
  output logic [TILE_COLUMNS-1:0]          pop,
  input  logic                             word_ready,
  output logic                             word_valid,
  output logic [31:0]                      word_data,
  output logic                             idle
);

  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = 8;
  localparam int HIGH_WIDTH = ADDR_WIDTH - 3;

  logic                                   start_q;
  logic                                   open_q;
  logic                                   close_q;
  logic [TILE_COLUMNS-1:0]                select_q;
  logic [5:0]                             column;
  logic [ADDR_WIDTH-1:0]                  base_q;
  logic [HIGH_WIDTH:0]                    base_high_next_q;
  logic [7:0]                             low_same_q;
  logic [7:0]                             low_next_q;
  logic [BC_WIDTH-1:0]                    bc_q;
  logic [MAP_WIDTH-1:0]                   map_q;
  logic [GROUPS-1:0]                      group_valid;
  logic [GROUPS-1:0][ADDR_WIDTH-1:0]      group_addr;
  logic [GROUPS-1:0][BC_WIDTH-1:0]        group_bc;
  logic [GROUPS-1:0]                      group_in_window;
  logic [GROUPS-1:0]                      group_match;
  logic [ADDR_WIDTH-1:0]                  lead_addr;
  logic [BC_WIDTH-1:0]                    lead_bc;
  logic [2:0]                             lead_offset;
  logic                                   match;
  logic                                   emit;

  // Decode the low bits of base+1 to base+6, under the same or next high part
  function automatic logic [15:0] low_window(input logic [2:0] base_low);
    logic [7:0] same;
    logic [7:0] next;
    for (int l = 0; l < 8; l++) begin
      same[l] = (l > int'(base_low)) && (l - int'(base_low) <= 6);
      next[l] = (l < int'(base_low)) && (l + 8 - int'(base_low) <= 6);
    end
    return {next, same};
  endfunction

  // Decode the low bits of base+1 up to base+offset
  function automatic logic [7:0] low_taken(input logic [2:0] base_low,
                                           input logic [2:0] offset);
    logic [7:0] taken;
    for (int l = 0; l < 8; l++) begin
      taken[l] = 3'(l - int'(base_low)) <= offset;
    end
    return taken;
  endfunction

  // Test an address against the window decoded at opening
  function automatic logic in_window(input logic [ADDR_WIDTH-1:0] addr,
                                     input logic [HIGH_WIDTH-1:0] base_high,
                                     input logic [HIGH_WIDTH:0] base_high_next,
                                     input logic [7:0] low_same,
                                     input logic [7:0] low_next);
    logic same_high;
    logic next_high;
    same_high = addr[ADDR_WIDTH-1:3] == base_high;
    next_high = {1'b0, addr[ADDR_WIDTH-1:3]} == base_high_next;
    return (same_high & low_same[addr[2:0]]) | (next_high & low_next[addr[2:0]]);
  endfunction

  // Select one of eight addresses or BCs
  function automatic logic [ADDR_WIDTH-1:0] select_addr(input logic [GROUP_SIZE-1:0] select,
                                                        input logic [GROUP_SIZE*ADDR_WIDTH-1:0] values);
    logic [ADDR_WIDTH-1:0] result;
    result = '0;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      result = result | (select[i] ? values[i*ADDR_WIDTH +: ADDR_WIDTH] : '0);
    end
    return result;
  endfunction

  function automatic logic [BC_WIDTH-1:0] select_bc(input logic [GROUP_SIZE-1:0] select,
                                                    input logic [GROUP_SIZE*BC_WIDTH-1:0] values);
    logic [BC_WIDTH-1:0] result;
    result = '0;
    for (int i = 0; i < GROUP_SIZE; i++) begin
      result = result | (select[i] ? values[i*BC_WIDTH +: BC_WIDTH] : '0);
    end
    return result;
  endfunction

  // Compare the selected head in each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_SIZE;

    assign group_valid[g] = |(select_q[FIRST +: GROUP_SIZE] & head_valid[FIRST +: GROUP_SIZE]);
    assign group_addr[g] = select_addr(select_q[FIRST +: GROUP_SIZE], head_addr[FIRST*ADDR_WIDTH +: GROUP_SIZE*ADDR_WIDTH]);
    assign group_bc[g] = select_bc(select_q[FIRST +: GROUP_SIZE], head_bc[FIRST*BC_WIDTH +: GROUP_SIZE*BC_WIDTH]);
    assign group_in_window[g] = in_window(group_addr[g], base_q[ADDR_WIDTH-1:3], base_high_next_q, low_same_q, low_next_q);
    assign group_match[g] = group_valid[g] & (group_bc[g] == bc_q) & group_in_window[g];

    assign pop[FIRST +: GROUP_SIZE] = select_q[FIRST +: GROUP_SIZE] & {GROUP_SIZE{start_q | (open_q & group_match[g])}};
  end

  // Merge the group heads
  always_comb begin
    lead_addr = '0;
    lead_bc = '0;
    for (int g = 0; g < GROUPS; g++) begin
      lead_addr = lead_addr | group_addr[g];
      lead_bc = lead_bc | group_bc[g];
    end
  end

  assign lead_offset = lead_addr[2:0] - base_q[2:0];
  assign match = |group_match;

  // Close one cycle after the failed match, because the handover to the next
  // column must start from registers to fit the cycle.
  assign emit = close_q & word_ready;
  assign idle = ~start_q & ~open_q & ~close_q;
  assign take = grant_valid & (idle | emit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      open_q <= 1'b0;
      close_q <= 1'b0;
    end else begin
      start_q <= take;
      open_q <= start_q | (open_q & match);
      close_q <= (open_q & ~match) | (close_q & ~word_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      select_q <= grant;
    end
  end

  // Open and extend the cluster. The window shrinks to the addresses above
  // the last one taken, because a head that is not above it comes from a
  // later readout with the same 8-bit bc and must start a word of its own.
  always_ff @(posedge clk) begin
    if (start_q) begin
      base_q <= lead_addr;
      base_high_next_q <= {1'b0, lead_addr[ADDR_WIDTH-1:3]} + 1'b1;
      {low_next_q, low_same_q} <= low_window(lead_addr[2:0]);
      bc_q <= lead_bc;
      map_q <= '0;
    end else if (open_q && match) begin
      map_q[lead_offset - 3'd1] <= 1'b1;
      low_same_q <= low_same_q & ~low_taken(base_q[2:0], lead_offset);
      low_next_q <= low_next_q & ~low_taken(base_q[2:0], lead_offset);
    end
  end

  // Assemble the cluster word
  always_comb begin
    column = '0;
    for (int c = 0; c < TILE_COLUMNS; c++) begin
      column = column | (select_q[c] ? 6'(c) : 6'd0);
    end
  end

  assign word_valid = close_q;
  assign word_data = {bc_q, tile_id, column, base_q, map_q};

endmodule
