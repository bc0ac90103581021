// RSU top testbench

`timescale 1ns/1ps

module rsu_top_tb;

  import rsu_model_pkg::*;
  import rsu_neighbour_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 8;
  localparam int SETTLE = 6;
  localparam int AXI_LIMIT = 400;
  localparam int PASS_THROUGH_EDGES = 3;
  localparam int HISTORY = 8192;
  localparam int AXI_OUTPUTS = 41;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // clock
  real period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    period_ns = 12.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design ports
  logic rst_n;
  logic [COLUMNS-1:0] dc_valid;
  logic [10*COLUMNS-1:0] dc_addr;
  logic [COLUMNS-1:0] dc_ready;
  logic [31:0] bb_w_data;
  logic bb_w_valid;
  logic bb_w_credit;
  logic [31:0] bb_e_data;
  logic bb_e_valid;
  logic bb_e_credit;
  logic s_axi_aresetn;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic reg_phase;
  logic [1:0] check_rail;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  rsu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .dc_valid(dc_valid),
    .dc_addr(dc_addr),
    .dc_ready(dc_ready),
    .bb_w_data(bb_w_data),
    .bb_w_valid(bb_w_valid),
    .bb_w_credit(bb_w_credit),
    .bb_e_data(bb_e_data),
    .bb_e_valid(bb_e_valid),
    .bb_e_credit(bb_e_credit),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .reg_phase(reg_phase),
    .check_rail(check_rail),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  rsu_model model;
  west_unit west;
  east_unit east;
  matrix_model matrix;
  string test;
  int seed;
  longint cycle;
  longint ticked;
  bit bench_ready;
  longint watchdog_cycles;

  // reset control
  int core_reset_left;
  int register_reset_left;
  longint core_reset_cycle;
  longint core_release_cycle;
  longint register_reset_cycle;
  longint register_release_cycle;
  longint register_reset_at;
  longint core_reset_at;
  bit core_in_reset;
  bit rst_driven [2];
  longint low_from;
  longint low_until;
  longint axi_last_active;
  bit axi_hold;
  logic [AXI_OUTPUTS-1:0] axi_held;
  int register_reset_edges;

  // bunch crossing as the design counts it
  logic [7:0] bc;
  bit phase_before;

  // port checks
  bit ready_allowed;
  longint ready_forbidden_from;
  bit rail_check;
  bit rail_off;
  logic [1:0] rail_expected;
  longint rail_from;
  bit stuck_window;
  longint hit_at;
  int hit_column;
  int hit_address;
  bit capture;
  logic [31:0] captured[$];
  longint history_up[HISTORY];
  longint history_east[HISTORY];
  longint history_packets[HISTORY];
  longint history_hits[HISTORY];
  longint stalled_hits;

  `include "rsu_axi_master.svh"

  // Sample every output and drive every input at each falling edge. One process does it for the
  // whole bench, so the large tick body is built once and not at every call of step.
  initial begin
    wait (bench_ready);
    forever begin
      @(negedge clk);
      cycle++;
      model.cycle = cycle;
      tick();
      ticked = cycle;
    end
  end

  // Advance to the next falling edge, after its tick.
  task automatic step();
    longint target = cycle + 1;
    wait (ticked >= target);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  function automatic void tick();
    logic [COLUMNS-1:0] valid;
    logic [10*COLUMNS-1:0] addresses;
    bit pulse;
    bit west_valid;
    logic [31:0] west_data;

    // count the bunch crossing behind the rst_n port register
    if (!rst_driven[1])
      bc = '0;
    else if (phase_before)
      bc++;

    // check the ports against the reset timing
    check_phase();
    check_core_reset_ports();
    check_register_reset_ports();
    phase_before = reg_phase;

    drive_resets();
    rst_driven[1] = rst_driven[0];
    rst_driven[0] = rst_n;

    // East credits and west words in core reset must be ignored, so the neighbours send noise then.
    pulse = 1'b0;
    if (!rst_n && cycle >= core_reset_cycle)
      pulse = 1'($urandom_range(1));
    if (!core_in_reset) begin
      model.east_cycle(bb_e_valid, bb_e_data);
      if (capture && bb_e_valid)
        captured.push_back(bb_e_data);
      east.tick(bb_e_valid, pulse);
    end
    bb_e_credit = pulse;

    // west link
    west_valid = 1'b0;
    west_data = '0;
    if (!rst_n && cycle >= core_reset_cycle) begin
      west_valid = 1'($urandom_range(1));
      west_data = $urandom;
    end
    if (!core_in_reset)
      west.tick(bb_w_credit, west_valid, west_data);
    bb_w_valid = west_valid;
    bb_w_data = west_data;

    // double columns
    if (cycle == hit_at) begin
      int readout[$];
      readout.push_back(hit_address);
      matrix.script(hit_column, readout);
    end
    // A readout held through a core reset, or presented in the first cycle after it, starts
    // again for the tiles in the first cycle that they see, since they register rst_n once more.
    if (cycle == core_release_cycle + 2)
      for (int column = 0; column < COLUMNS; column++)
        if (matrix.presenting[column] && matrix.started[column] < cycle)
          matrix.readout_bc[column] = bc;
    matrix.tick(core_in_reset ? '0 : dc_ready, bc, valid, addresses);
    dc_valid = valid;
    dc_addr = addresses;
    stalled_hits += $countones(valid & ~dc_ready);
    if (!ready_allowed && cycle >= ready_forbidden_from && dc_ready != '0)
      model.fail($sformatf("dc_ready %0d high while the run bit is clear", first_set(dc_ready)));

    history_up[cycle % HISTORY] = west.words_sent;
    history_east[cycle % HISTORY] = model.east_words;
    history_packets[cycle % HISTORY] = model.east_packets;
    history_hits[cycle % HISTORY] = model.tile_hits[0];

    if (model.errors >= model.error_limit) begin
      $display("BENCH FAIL %0d errors, stopped at cycle %0d", model.errors, cycle);
      $finish;
    end
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test, cycle);
      $finish;
    end
  endfunction

  function automatic int first_set(logic [COLUMNS-1:0] bits);
    for (int index = 0; index < COLUMNS; index++)
      if (bits[index])
        return index;
    return -1;
  endfunction

  // resets
  function automatic void drive_resets();
    if (cycle == register_reset_at)
      register_reset_left = REGISTER_RESET_CYCLES;
    if (cycle == core_reset_at)
      core_reset_left = CORE_RESET_CYCLES;
    if (core_reset_left > 0) begin
      if (rst_n)
        begin_core_reset();
      rst_n = 1'b0;
      core_reset_left--;
    end
    else if (!rst_n) begin
      rst_n = 1'b1;
      core_release_cycle = cycle;
      low_until = cycle + 2;
      rail_from = cycle + 3;
    end
    else if (core_in_reset) begin
      core_in_reset = 1'b0;
      matrix.frozen = 1'b0;
    end

    if (register_reset_left > 0) begin
      if (s_axi_aresetn) begin
        register_reset_cycle = cycle;
        register_reset_edges = 0;
      end
      s_axi_aresetn = 1'b0;
      register_reset_left--;
    end
    else if (!s_axi_aresetn) begin
      s_axi_aresetn = 1'b1;
      register_release_cycle = cycle;
    end
  endfunction

  // A core reset is a segment reset, so the neighbours and the matrix start again with the unit.
  function automatic void begin_core_reset();
    core_reset_cycle = cycle;
    core_in_reset = 1'b1;
    low_from = cycle + 2;
    low_until = NEVER;
    model.reset();
    west.reset();
    east.reset();
    matrix.halt();
    ready_allowed = 1'b0;
    ready_forbidden_from = cycle + 2;
    rail_off = 1'b0;
  endfunction

  // Assert rst_n at once, so that it is sampled at the coming edge.
  function automatic void reset_core_now(int length);
    begin_core_reset();
    rst_n = 1'b0;
    rst_driven[0] = 1'b0;
    core_reset_left = length - 1;
  endfunction

  // Assert s_axi_aresetn at once for the minimum length, so that it is sampled at the coming edge.
  function automatic void reset_register_now();
    if (s_axi_aresetn) begin
      register_reset_cycle = cycle;
      register_reset_edges = 0;
    end
    s_axi_aresetn = 1'b0;
    register_reset_left = REGISTER_RESET_CYCLES - 1;
  endfunction

  // The edge after tick n is edge n, so tick n shows the state after edge n - 1. The reset values
  // of edge a + 1 show from tick a + 2, and a random start is judged from tick 2 on.
  function automatic bit in_core_reset(longint tick);
    return tick >= low_from && tick <= low_until;
  endfunction

  // reg_phase is low from edge a + 1 to edge r + 1, high after r + 2, and toggles in every other cycle.
  function automatic void check_phase();
    if (in_core_reset(cycle)) begin
      if (reg_phase)
        model.fail($sformatf("reg_phase high %0d cycles into a core reset", cycle - core_reset_cycle));
    end
    else if (cycle == low_until + 1) begin
      if (!reg_phase)
        model.fail("reg_phase low after edge r + 2 of a core reset");
    end
    else if (cycle >= 3 && reg_phase == phase_before)
      model.fail($sformatf("reg_phase stays %0d for two cycles", reg_phase));

    // check output, {reg_phase, not reg_phase} of the cycle before with checking on and the
    // opposite alternation with checking off
    rail_expected = rail_off ? {!phase_before, phase_before} : {phase_before, !phase_before};
    if (in_core_reset(cycle)) begin
      if (check_rail != 2'b10)
        model.fail($sformatf("check_rail %02b in core reset, expected 10", check_rail));
    end
    else if (rail_check && cycle >= rail_from && cycle >= 3 && check_rail != rail_expected)
      model.fail($sformatf("check_rail %02b after reg_phase %0d with checking %s, expected %02b", check_rail,
                           phase_before, rail_off ? "off" : "on", rail_expected));
  endfunction

  function automatic logic [AXI_OUTPUTS-1:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
            s_axi_rdata};
  endfunction

  // Top outputs hold reset values from edge a + 1 to edge r. The AXI slave stands still from the
  // last active edge before the reset to its first active edge after it, edge r + 3.
  function automatic void check_core_reset_ports();
    if (cycle >= 2 && !bb_e_valid && bb_e_data != '0)
      model.fail($sformatf("bb_e_data %08h with bb_e_valid low", bb_e_data));
    if (in_core_reset(cycle) && cycle <= low_until - 1) begin
      if (dc_ready != '0)
        model.fail("dc_ready high in core reset");
      if (bb_e_valid)
        model.fail("bb_e_valid high in core reset");
      if (bb_w_credit)
        model.fail("bb_w_credit high in core reset");
    end

    if (cycle == core_reset_cycle + 1)
      axi_last_active = reg_phase ? cycle : core_reset_cycle;
    if (!s_axi_aresetn)
      axi_hold = 1'b0;
    if (cycle == axi_last_active + 1) begin
      axi_held = axi_outputs();
      axi_hold = s_axi_aresetn && cycle > 2;
    end
    else if (axi_hold && cycle <= low_until + 1 && axi_outputs() != axi_held)
      model.fail($sformatf("AXI outputs moved from %h to %h in core reset without an active edge", axi_held,
                           axi_outputs()));
  endfunction

  // From the second register clock edge of a register reset, every AXI output is 0. In a core reset
  // every clk edge from a + 2 to r + 1 is a register clock edge, elsewhere those that end a cycle with
  // reg_phase high.
  function automatic void check_register_reset_ports();
    longint edge_tick = cycle - 1;
    if (!s_axi_aresetn && edge_tick >= register_reset_cycle && edge_tick >= 2 &&
        (phase_before || (in_core_reset(edge_tick) && edge_tick <= low_until - 1)))
      register_reset_edges++;
    if (!s_axi_aresetn && register_reset_edges >= 2 && axi_outputs() != '0)
      model.fail($sformatf("AXI outputs %h in register reset", axi_outputs()));
  endfunction

  task automatic wait_core_released();
    while (core_reset_left > 0 || !rst_n || core_in_reset || core_reset_at >= cycle)
      step();
  endtask

  task automatic wait_register_released();
    while (register_reset_left > 0 || !s_axi_aresetn)
      step();
  endtask

  task automatic wait_phase(bit phase);
    do
      step();
    while (reg_phase != phase);
  endtask

  // Begin at minimum reset lengths. The first edge samples the values set at time 0.
  task automatic start_of_run();
    core_reset_left = CORE_RESET_CYCLES - 1;
    register_reset_left = REGISTER_RESET_CYCLES - 1;
    wait_core_released();
    wait_register_released();
    steps(SETTLE);
  endtask

  // configuration
  task automatic set_unit(logic [7:0] unit);
    write_register(REG_UNIT, {24'h0, unit});
    model.unit = unit;
  endtask

  task automatic set_run(bit run);
    if (run)
      ready_allowed = 1'b1;
    write_register(REG_CTRL, {31'h0, run});
    if (!run) begin
      ready_allowed = 1'b0;
      ready_forbidden_from = axi_write_first_response + 1;
    end
  endtask

  task automatic set_masks(int tile, logic [63:0] masks);
    write_register(tile_register(tile, TILE_MASK_LO), masks[31:0]);
    write_register(tile_register(tile, TILE_MASK_HI), masks[63:32]);
    for (int column = 0; column < TILE_COLUMNS; column++)
      model.masked[TILE_COLUMNS * tile + column] = masks[column];
  endtask

  task automatic configure(logic [7:0] unit);
    set_unit(unit);
    set_run(1'b1);
  endtask

  // Stop new traffic and wait until every hit, packet and credit has come back.
  task automatic drain(int limit = 8000);
    longint quiet_since = cycle;
    matrix.enabled = 1'b0;
    west.enabled = 1'b0;
    east.grant = -1;
    for (int waited = 0; ; waited++) begin
      step();
      if (bb_e_valid)
        quiet_since = cycle;
      if (!matrix.busy() && !west.busy() && model.idle() && west.credit == LINK_DEPTH && east.due.size() == 0 &&
          cycle - quiet_since > 40)
        break;
      if (waited > limit) begin
        model.fail($sformatf("traffic did not drain in %0d cycles: %0d hits pending, west credit %0d of %0d", limit,
                             model.hits_pending(), west.credit, LINK_DEPTH));
        model.report_pending();
        break;
      end
    end
  endtask

  // Compare every counter with the model after a drain.
  task automatic check_counters();
    for (int tile = 0; tile < TILES; tile++) begin
      expect_register(tile_register(tile, TILE_HITS), 32'(model.tile_hits[tile]), '1,
                      $sformatf("HITS of tile %0d", tile));
      expect_register(tile_register(tile, TILE_MASKED), 32'(model.tile_masked[tile]), '1,
                      $sformatf("MASKED of tile %0d", tile));
      expect_register(tile_register(tile, TILE_WORDS), 32'(model.tile_words[tile]), '1,
                      $sformatf("WORDS of tile %0d", tile));
      expect_register(tile_register(tile, TILE_PACKETS), 32'(model.tile_packets[tile]), '1,
                      $sformatf("PACKETS of tile %0d", tile));
      expect_register(tile_register(tile, TILE_STATUS), 32'h0, 32'h3, $sformatf("STATUS of tile %0d", tile));
    end
    expect_register(REG_UP_WORDS, 32'(west.words_sent), '1, "UP_WORDS");
    expect_register(REG_EAST_WORDS, 32'(model.east_words), '1, "EAST_WORDS");
    expect_register(REG_EAST_PKTS, 32'(model.east_packets), '1, "EAST_PKTS");
    expect_register(REG_CREDIT, 32'(LINK_DEPTH), 32'h3FF, "CREDIT");
    expect_register(REG_UP_LEVEL, 32'h0, 32'h3FF, "UP_LEVEL");
  endtask

  function automatic void start_traffic(int chance, bit upstream);
    matrix.enabled = 1'b1;
    matrix.chance = chance;
    west.enabled = upstream;
  endfunction

  task automatic finish();
    if (model.errors == 0 && !model.idle())
      model.fail("test ended with traffic outstanding");
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d hits taken, %0d seen, %0d masked; %0d upstream packets; %0d east words in %0d packets", test,
             model.hits_accepted, model.hits_seen, model.hits_masked, model.upstream_packets_seen, model.east_words,
             model.east_packets);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  `include "rsu_top_tests.svh"

  // Stop a run whose clock or processes hang, where the cycle count cannot.
  initial begin
    #1;
    #(real'(watchdog_cycles + 100) * period_ns);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test, $time);
    $finish;
  end

  initial begin
    // inputs at time 0
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    dc_valid = '0;
    dc_addr = '0;
    bb_w_data = '0;
    bb_w_valid = 1'b0;
    bb_e_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_idle();

    // bench state
    cycle = 0;
    ticked = 0;
    bench_ready = 1'b0;
    core_reset_left = 0;
    register_reset_left = 0;
    core_reset_cycle = 0;
    core_release_cycle = 0;
    register_reset_cycle = 0;
    register_release_cycle = 0;
    register_reset_at = -1;
    core_in_reset = 1'b1;
    rst_driven[0] = 1'b0;
    rst_driven[1] = 1'b0;
    bc = '0;
    phase_before = 1'b0;
    ready_allowed = 1'b0;
    ready_forbidden_from = 2;
    rail_check = 1'b1;
    rail_off = 1'b0;
    rail_expected = 2'b10;
    rail_from = NEVER;
    stuck_window = 1'b0;
    low_from = 2;
    low_until = NEVER;
    axi_last_active = NEVER - 1;
    axi_hold = 1'b0;
    axi_held = '0;
    register_reset_edges = 0;
    hit_at = -1;
    hit_column = 0;
    hit_address = 0;
    capture = 1'b0;
    stalled_hits = 0;
    axi_aborted = 1'b0;
    axi_write_accept_cycle = 0;
    axi_read_accept_cycle = 0;
    axi_reset_trigger = 0;
    axi_register_reset_after = -1;
    axi_withdraw = 0;
    axi_withdraw_data = '0;
    axi_take_limit = 0;
    axi_response_wait = 0;
    core_reset_at = -1;
    watchdog_cycles = 40000;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    west = new(model);
    east = new(model);
    matrix = new(model);
    $display("test %s, seed %0d, clock period %0.3f ns", test, seed, period_ns);
    bench_ready = 1'b1;

    case (test)
      "workload": test_workload();
      "stress": test_stress();
      "resets": test_resets();
      "link": test_link();
      "config": test_config();
      "checker": test_checker();
      "registers": test_registers();
      default: model.fail($sformatf("no test named %s", test));
    endcase
    finish();
  end

endmodule
