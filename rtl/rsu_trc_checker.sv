// Token state two-rail checker

module rsu_trc_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic [17:0] state_a,
  input  logic [17:0] state_b,
  input  logic        check_t,
  input  logic        check_f,
  input  logic        inject_enable,
  input  logic [4:0]  inject_select,
  output logic [1:0]  check_rail
);

  localparam int BITS = 18;
  localparam int CELLS = 19;

  // Scramble bit of each state bit (source 0-2, left 3-7, credit 8-17).
  // Both rails of a pair are XORed with the same bit, so a code stays a code.
  // The two leaves of every first-level cell take different bits, and the
  // upper levels are arranged so that the bits below any cell never cancel.
  // Each cell therefore compares two independent mixes of scramble and phase
  // and sees all four code inputs within 30 cycles even when the state is
  // static. Every bit is used an even number of times, so the scramble
  // cancels at the root.
  localparam logic [2*BITS-1:0] SCRAMBLE_BIT = {
    2'd1, 2'd3, 2'd2, 2'd2, 2'd3, 2'd3, 2'd1, 2'd0, 2'd2,
    2'd0, 2'd1, 2'd1, 2'd0, 2'd1, 2'd0, 2'd2, 2'd3, 2'd0
  };

  // First-level cells, each pairing a toggling bit with a steadier one
  localparam logic [44:0] FIRST_X = {5'd0, 5'd6, 5'd5, 5'd4, 5'd3, 5'd11, 5'd10, 5'd9, 5'd8};
  localparam logic [44:0] FIRST_Y = {5'd1, 5'd2, 5'd7, 5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17};

  logic [3:0]            scramble_q;
  logic [1:0]            rail_q;
  logic [BITS-1:0]       inject;
  logic [BITS-1:0]       copy_b;
  logic [BITS-1:0][1:0]  leaf;
  logic                  parity_a;
  logic                  parity_b;
  logic [1:0]            parity_leaf;
  logic [1:0]            enable_leaf;
  logic [CELLS-1:0][1:0] node;
  logic [1:0]            rail_next;

  // Free-running scramble register (x^4 + x^3 + 1, period 15)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scramble_q <= 4'b0001;
    end else begin
      scramble_q <= {scramble_q[2:0], scramble_q[3] ^ scramble_q[2]};
    end
  end

  // Error injection on copy B
  for (genvar i = 0; i < BITS; i++) begin : g_leaf
    assign inject[i] = inject_enable & (inject_select == 5'(i));
    assign copy_b[i] = state_b[i] ^ inject[i];
    assign leaf[i][0] = state_a[i] ^ scramble_q[SCRAMBLE_BIT[2*i +: 2]];
    assign leaf[i][1] = ~copy_b[i] ^ scramble_q[SCRAMBLE_BIT[2*i +: 2]];
  end

  // The parity pair cancels the state's share of the root, so the root
  // follows the phase alone while the copies agree. Its two scramble bits
  // let its cell see all four codes when the state is static.
  assign parity_a = ^state_a;
  assign parity_b = ^copy_b;
  assign parity_leaf[0] = parity_a ^ scramble_q[0] ^ scramble_q[1];
  assign parity_leaf[1] = ~parity_b ^ scramble_q[0] ^ scramble_q[1];

  // The enable pair carries the phase alone, so that equal rails give a
  // noncode whose value follows the phase
  assign enable_leaf[0] = ~(check_t ^ phase);
  assign enable_leaf[1] = ~(check_f ^ phase);

  // Comparator tree
  for (genvar c = 0; c < 9; c++) begin : g_first
    rsu_trc_cell u_cell (
      .x (leaf[FIRST_X[5*c +: 5]]),
      .y (leaf[FIRST_Y[5*c +: 5]]),
      .z (node[c])
    );
  end

  rsu_trc_cell u_cell_9 (
    .x (node[0]),
    .y (node[1]),
    .z (node[9])
  );

  rsu_trc_cell u_cell_10 (
    .x (node[2]),
    .y (node[3]),
    .z (node[10])
  );

  rsu_trc_cell u_cell_11 (
    .x (node[4]),
    .y (node[5]),
    .z (node[11])
  );

  rsu_trc_cell u_cell_12 (
    .x (node[6]),
    .y (node[7]),
    .z (node[12])
  );

  rsu_trc_cell u_cell_18 (
    .x (enable_leaf),
    .y (parity_leaf),
    .z (node[18])
  );

  rsu_trc_cell u_cell_13 (
    .x (node[8]),
    .y (node[18]),
    .z (node[13])
  );

  rsu_trc_cell u_cell_14 (
    .x (node[9]),
    .y (node[10]),
    .z (node[14])
  );

  rsu_trc_cell u_cell_15 (
    .x (node[11]),
    .y (node[12]),
    .z (node[15])
  );

  rsu_trc_cell u_cell_16 (
    .x (node[14]),
    .y (node[15]),
    .z (node[16])
  );

  rsu_trc_cell u_cell_17 (
    .x (node[16]),
    .y (node[13]),
    .z (node[17])
  );

  // Let each enable rail select one output rail. With (1, 0) the root
  // passes, with (0, 1) the opposite alternation is forced. Off and on codes
  // differ in every cycle, so one stuck select, enable register or enable
  // leaf gives a noncode while checking is on.
  assign rail_next[1] = check_t ? node[17][1] : ~phase;
  assign rail_next[0] = check_f ? phase : node[17][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rail_q <= 2'b10;
    end else begin
      rail_q <= rail_next;
    end
  end

  assign check_rail = rail_q;

endmodule
