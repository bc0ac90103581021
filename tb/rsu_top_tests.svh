// RSU top tests

  // Workload: every tile loaded, upstream at half rate, downstream at line rate.
  task automatic test_workload();
    int warm_up = 1000;
    int window = 4000;
    longint words_before;
    longint upstream_before;
    longint stalled_before;
    longint window_start;
    start_of_run();
    configure(8'h35);
    west.min_length = 2;
    west.max_length = 16;
    start_traffic(12, 1'b1);

    steps(warm_up);
    window_start = cycle;
    words_before = model.east_words;
    upstream_before = model.upstream_words_seen;
    stalled_before = stalled_hits;
    $display("workload: window of %0d cycles from cycle %0d", window, cycle);
    steps(window);
    $display("workload: %0d columns held a hit against dc_ready low in an average cycle",
             (stalled_hits - stalled_before) / window);
    $display("FIGURE east_util_permille %0d", (model.east_words - words_before) * 1000 / window);
    $display("FIGURE upstream_permille %0d", (model.upstream_words_seen - upstream_before) * 1000 / window);
    $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * period_ns));
    $display("FIGURE window_end_ns %0d", longint'(real'(cycle) * period_ns));

    $display("workload: draining from cycle %0d", cycle);
    drain();
    $display("FIGURE hits_lost %0d", model.hits_pending());
    check_counters();
  endtask

  // Random load, masks, credit latency and credit stalls, with every check running.
  task automatic test_stress();
    start_of_run();
    configure(8'h4D);
    set_masks(1, {32'($urandom) & 32'($urandom) & 32'($urandom), 32'($urandom) & 32'($urandom) & 32'($urandom)});
    set_masks(3, 64'h8000_0000_0000_0001);
    for (int phase = 0; phase < 10; phase++) begin
      matrix.enabled = 1'b1;
      matrix.chance = $urandom_range(60, 1);
      matrix.most_hits = $urandom_range(10, 1);
      west.enabled = $urandom_range(3) != 0;
      west.full_rate = $urandom_range(1);
      west.min_length = $urandom_range(16, 2);
      west.max_length = $urandom_range(16, west.min_length);
      east.latency = $urandom_range(40, 1);
      $display("stress: phase %0d from cycle %0d, chance %0d, upstream %0d at full rate %0d, credit latency %0d", phase,
               cycle, matrix.chance, west.enabled, west.full_rate, east.latency);
      if (phase % 3 == 2) begin
        east.grant = 0;
        steps($urandom_range(300, 50));
        east.grant = -1;
      end
      steps(400);
    end

    drain();
    slow_end_cap();

    // Sparse packets from random sources, so that the token passes between every pair of them.
    east.latency = 4;
    for (int packet = 0; packet < 300; packet++) begin
      int source = $urandom_range(TILES);
      if (source == 0)
        west.queue_packet($urandom_range(16, 2));
      else begin
        int readout[$];
        readout.push_back($urandom_range(1023));
        matrix.script(TILE_COLUMNS * (source - 1) + $urandom_range(TILE_COLUMNS - 1), readout);
      end
      steps($urandom_range(20, 6));
    end
    drain();
    check_counters();
    $display("stress: %0d of %0d hand-overs between sources were not seen", model.handovers_missing(),
             TILES * (TILES + 1));
    foreach (model.handovers[from, to])
      if (from != to && model.handovers[from][to] == 0)
        model.fail($sformatf("stress traffic never passed the token from source %0d to source %0d", from, to));
  endtask

  // Hold the east credit until the tiles stall on full packet buffers, so that readouts wait about
  // 512 cycles for room. Every fourth column starts its readouts only at BC 90, so its next
  // readout carries the BC of the hits still held in its FIFO.
  task automatic slow_end_cap();
    longint waits_before = matrix.long_waits;
    longint repeated_before = matrix.repeated_waits;
    for (int column = 0; column < COLUMNS; column += 4)
      matrix.paced[column] = 1'b1;
    matrix.paced_bc = 8'h90;
    matrix.enabled = 1'b1;
    matrix.chance = 200;
    matrix.most_hits = 1;
    west.enabled = 1'b1;
    west.full_rate = 1'b1;
    west.min_length = 16;
    west.max_length = 16;
    east.latency = 4;
    east.grant = 0;
    $display("stress: slow end cap from cycle %0d, east credit held", cycle);
    steps(3000);

    $display("stress: east credit returned from cycle %0d", cycle);
    east.grant = -1;
    steps(600);
    for (int column = 0; column < COLUMNS; column += 4)
      matrix.paced[column] = 1'b0;
    drain();
    $display("stress: %0d readouts waited over 500 cycles for room, %0d of them behind hits of the same BC",
             matrix.long_waits - waits_before, matrix.repeated_waits - repeated_before);
    if (matrix.repeated_waits == repeated_before)
      model.fail("the slow end cap left no readout waiting behind hits of its own BC");
  endtask

  // Resets alone and together, at minimum length, in mid-traffic and in both register clock phases.
  task automatic test_resets();
    start_of_run();
    check_reset_values();

    for (int phase = 0; phase < 2; phase++) begin
      for (int kind = 0; kind < 4; kind++) begin
        logic [7:0] unit = 8'(8'h40 + 16 * phase + kind);
        configure(unit);
        west.min_length = 2;
        west.max_length = 16;
        start_traffic(40, 1'b1);
        steps(150);
        wait_phase(1'(phase));
        case (kind)
          0: begin
            $display("resets: rst_n alone from cycle %0d, reg_phase %0d before it", cycle + 1, phase);
            core_reset_left = CORE_RESET_CYCLES;
          end
          1: begin
            logic [31:0] data;
            logic [1:0] response;
            $display("resets: s_axi_aresetn alone from cycle %0d, reg_phase %0d, during a read", cycle + 2, phase);
            register_reset_at = cycle + 2;
            axi_read(REG_UNIT, data, response);
            if (!axi_aborted)
              $display("resets: note: the read ended before the register reset");
          end
          2: begin
            $display("resets: both together from cycle %0d, reg_phase %0d before them", cycle + 1, phase);
            core_reset_left = CORE_RESET_CYCLES;
            register_reset_left = REGISTER_RESET_CYCLES;
          end
          default: begin
            $display("resets: both ending together, rst_n from cycle %0d, reg_phase %0d before it", cycle + 1, phase);
            core_reset_left = CORE_RESET_CYCLES;
            register_reset_at = cycle + 1 + CORE_RESET_CYCLES - REGISTER_RESET_CYCLES;
          end
        endcase

        if (kind == 1)
          after_register_reset(unit);
        else
          after_core_reset();
        drain();
        check_counters();
      end
    end

    readouts_through_reset();
    reset_before_response();
  endtask

  // Every column holds a readout through a core reset. The first cycle after the reset starts the
  // readout again, so its hits carry that cycle's BC and not the one of its start before the reset.
  task automatic readouts_through_reset();
    logic [7:0] start_bc;
    configure(8'h3A);
    set_run(1'b0);
    while (bc < 8'h10 || bc > 8'hF0)
      step();
    for (int column = 0; column < COLUMNS; column++) begin
      int readout[$];
      readout.push_back((column * 3) % 1000);
      readout.push_back((column * 3) % 1000 + 2);
      matrix.script(column, readout);
    end
    step();
    start_bc = matrix.readout_bc[0];
    steps(3);
    $display("resets: rst_n from cycle %0d with a readout held in every column since BC %02h", cycle + 1, start_bc);
    core_reset_left = CORE_RESET_CYCLES;
    wait_core_released();
    wait_register_released();
    configure(8'h3B);
    drain();
    check_counters();
    if (model.tile_hits[0] + model.tile_hits[1] + model.tile_hits[2] + model.tile_hits[3] != 2 * COLUMNS)
      model.fail($sformatf("%0d hits of the readouts held through the reset were counted, expected %0d",
                           model.tile_hits[0] + model.tile_hits[1] + model.tile_hits[2] + model.tile_hits[3],
                           2 * COLUMNS));
  endtask

  // Core configuration is as after reset, and reserved bits read 0.
  task automatic check_reset_values();
    logic [31:0] status;
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CTRL, 32'h0, '1, "CTRL");
    expect_register(REG_UNIT, 32'h0, '1, "UNIT");
    expect_register(REG_CHECK_T, 32'h1, '1, "CHECK_T");
    expect_register(REG_CHECK_F, 32'h0, '1, "CHECK_F");
    expect_register(REG_ERR_INJECT, 32'h0, '1, "ERR_INJECT");
    expect_register(REG_CREDIT, 32'(LINK_DEPTH), '1, "CREDIT");
    expect_register(REG_UP_LEVEL, 32'h0, '1, "UP_LEVEL");
    expect_register(REG_CLEAR, 32'h0, '1, "CLEAR");
    read_register(REG_STATUS, status);
    if (status[31:4] != 0 || status[1:0] != 0 || (status[3:2] != 2'b01 && status[3:2] != 2'b10))
      model.fail($sformatf("STATUS reads %08h after reset", status));
    for (int tile = 0; tile < TILES; tile++) begin
      expect_register(tile_register(tile, TILE_MASK_LO), 32'h0, '1, "MASK_LO");
      expect_register(tile_register(tile, TILE_MASK_HI), 32'h0, '1, "MASK_HI");
    end
  endtask

  // Present a packet, hits and a read in the first cycle after rst_n ends.
  task automatic after_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    int readout[$];
    step();
    west.queue_packet(6);
    for (int tile = 0; tile < TILES; tile++) begin
      readout.delete();
      readout.push_back(300 + tile);
      readout.push_back(301 + tile);
      matrix.script(TILE_COLUMNS * tile + 17, readout);
    end
    wait_core_released();
    axi_take_limit = 4;
    axi_read(REG_ID, data, response);
    if (response != RESP_OKAY || data != ID_VALUE)
      model.fail($sformatf("read of ID in the first cycle after rst_n gave %08h, response %02b", data, response));
    wait_register_released();
    check_reset_values();
    steps(20);
    configure(8'h2C);
    start_traffic(40, 1'b1);
    steps(100);
  endtask

  // The core ran on, so its configuration and counters stand.
  task automatic after_register_reset(logic [7:0] unit);
    logic [31:0] data;
    logic [1:0] response;
    wait_register_released();
    step();
    axi_take_limit = 4;
    axi_read(REG_UNIT, data, response);
    if (response != RESP_OKAY || data != {24'h0, unit})
      model.fail($sformatf("read of UNIT in the first cycle after s_axi_aresetn gave %08h, response %02b", data,
                           response));
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL");
    expect_register(REG_CHECK_T, 32'h1, 32'h1, "CHECK_T");
    expect_register(REG_CHECK_F, 32'h0, 32'h1, "CHECK_F");
    steps(100);
  endtask

  // A core reset around the handshake of a write, a read and both, up to the cycle in which the
  // master takes the response. The master never waits for ever.
  task automatic reset_before_response();
    logic [11:0] addresses[2];
    int outcomes[3];
    addresses[0] = REG_UNIT;
    addresses[1] = tile_register(1, TILE_MASK_HI);
    outcomes = '{0, 0, 0};
    foreach (addresses[index]) begin
      for (int trigger = 1; trigger <= 7; trigger++) begin
        for (int kind = 0; kind < 3; kind++) begin
          logic [31:0] data;
          logic [1:0] write_response;
          logic [1:0] read_response;
          int outcome;
          configure(8'h51);
          write_register(addresses[index], 32'h11);
          steps(3 + kind);
          axi_reset_trigger = trigger;
          axi_access(kind != 1, addresses[index], 32'h66, 4'hF, kind != 0, addresses[index], write_response, data,
                     read_response);
          axi_reset_trigger = 0;
          wait_core_released();
          if (kind != 1) begin
            outcome = judge_reset_response("write", write_response, 32'h0, 32'h0, axi_write_accept_cycle,
                                           axi_write_first_response);
            outcomes[outcome]++;
          end
          if (kind != 0) begin
            outcome = judge_reset_response("read", read_response, data, kind == 2 ? 32'h66 : 32'h11,
                                           axi_read_accept_cycle, axi_read_first_response);
            outcomes[outcome]++;
          end
          wait_register_released();
          expect_register(addresses[index], 32'h0, '1, "register after the core reset");
        end
      end
    end
    $display("resets: around a core reset, %0d accesses answered before it, %0d with SLVERR after it, %0d taken after it",
             outcomes[0], outcomes[1], outcomes[2]);
    foreach (outcomes[outcome])
      if (outcomes[outcome] == 0)
        model.fail($sformatf("no access around a core reset had outcome %0d", outcome));
  endtask

  // Judge one access against the core reset that came while it was open. A response on the bus by
  // the last active edge before the reset is a normal one and stays there. An access whose address
  // handshake was done by that edge and whose response was not is answered with SLVERR and data 0 at
  // edge r + 3. A handshake after the reset gets a normal answer from the reset registers.
  // Returns 0, 1 or 2 for these outcomes.
  function automatic int judge_reset_response(string what, logic [1:0] response, logic [31:0] data,
                                              logic [31:0] expected, longint accepted, longint first_seen);
    longint handshake_edge = accepted - 1;
    longint response_edge = first_seen - 1;
    if (handshake_edge > axi_last_active) begin
      if (handshake_edge < core_release_cycle + 3)
        model.fail($sformatf("%s taken at edge %0d, inside the core reset", what, handshake_edge));
      if (response != RESP_OKAY || data != 0)
        model.fail($sformatf("%s taken after the core reset answered %02b with data %08h, expected OKAY and 0", what,
                             response, data));
      return 2;
    end
    if (response_edge <= axi_last_active) begin
      if (response != RESP_OKAY || data != expected)
        model.fail($sformatf("%s answered before the core reset with %02b and data %08h, expected OKAY and %08h", what,
                             response, data, expected));
      return 0;
    end
    if (response != RESP_SLVERR || data != 0 || response_edge != core_release_cycle + 3)
      model.fail($sformatf("%s in the core at the reset answered %02b with data %08h at edge r + %0d, expected SLVERR and 0 at r + 3",
                           what, response, data, response_edge - core_release_cycle));
    return 1;
  endfunction

  // Link cases: pass-through latency, bypass against the last buffer read, credit from zero.
  task automatic test_link();
    start_of_run();
    set_unit(8'h17);
    pass_through();
    fill_downstream();
    fill_upstream();
    bypass_sweep();
    credit_from_zero();
    drain();
    check_counters();
  endtask

  // Header on bb_e at most three edges after it was on bb_w, in an idle unit.
  task automatic pass_through();
    int lengths[2] = '{2, 16};
    foreach (lengths[index]) begin
      longint header_cycle;
      west.queue_packet(lengths[index]);
      do
        step();
      while (west.sending.size() == 0 && west.waiting.size() > 0);
      header_cycle = west.last_header_cycle;
      while (!bb_e_valid && cycle < header_cycle + 20)
        step();
      $display("link: %0d-word packet, header on bb_e %0d edges after bb_w", lengths[index], cycle - header_cycle);
      if (cycle - header_cycle > PASS_THROUGH_EDGES)
        model.fail($sformatf("%0d-word packet took %0d edges from bb_w to bb_e, at most %0d allowed", lengths[index],
                             cycle - header_cycle, PASS_THROUGH_EDGES));
      drain();
    end
  endtask

  // Take every east credit by sending the neighbour's whole buffer without a return.
  task automatic fill_downstream();
    east.grant = 0;
    west.full_rate = 1'b1;
    for (int packet = 0; packet < LINK_DEPTH / 16; packet++)
      west.queue_packet(16);
    for (int waited = 0; east.outstanding < LINK_DEPTH || west.busy(); waited++) begin
      step();
      if (waited > 3000) begin
        model.fail($sformatf("east link stopped at %0d words while filling", east.outstanding));
        break;
      end
    end
    steps(40);
    expect_register(REG_CREDIT, 32'h0, 32'h3FF, "CREDIT");
    $display("link: east credit used up at cycle %0d", cycle);
  endtask

  // Fill the elastic buffer to its 512 words behind the stopped east link and hold it full. Then
  // return exactly the credit for the words held, which leaves the east credit at 0 again.
  task automatic fill_upstream();
    logic [31:0] level;
    int held = 0;
    for (int packet = 0; packet < LINK_DEPTH / 16; packet++) begin
      west.queue_packet(16);
      held += 16;
    end
    west.queue_packet(8);
    held += 8;
    for (int waited = 0; west.busy(); waited++) begin
      step();
      if (waited > 3000) begin
        model.fail($sformatf("west link stopped with %0d words still to send", west.waiting.size()));
        break;
      end
    end
    steps(40);
    read_register(REG_UP_LEVEL, level);
    $display("link: elastic buffer holds %0d words with west credit %0d", level[9:0], west.credit);
    if (level != LINK_DEPTH || west.credit != 0)
      model.fail($sformatf("UP_LEVEL %0d and west credit %0d with the east link stopped, expected %0d and 0", level,
                           west.credit, LINK_DEPTH));
    steps(100);
    east.grant = held;
    for (int waited = 0; east.grant != 0 || east.outstanding != LINK_DEPTH || west.credit != LINK_DEPTH; waited++) begin
      step();
      if (waited > 3000) begin
        model.fail("the full elastic buffer did not drain");
        break;
      end
    end
    steps(20);
    expect_register(REG_UP_LEVEL, 32'h0, 32'h3FF, "UP_LEVEL after the drain");
  endtask

  // Send a header at each offset around the last read of a packet held in the elastic buffer.
  task automatic bypass_sweep();
    int lowest = 1000;
    int highest = -1000;
    bit covered [-8:8];
    foreach (covered[offset])
      covered[offset] = 1'b0;
    for (int delay = 6; delay < 44; delay++) begin
      int length = 2 + delay % 15;
      int credits_before = west.credit_cycles.size();
      longint header_cycle = 0;
      int offset;
      west.queue_packet(16);
      do
        step();
      while (west.busy());
      steps(4);
      if (delay == 6) begin
        logic [31:0] level;
        read_register(REG_UP_LEVEL, level);
        $display("link: 16-word packet waiting for credit leaves %0d words in the elastic buffer", level[9:0]);
        if (level != 8)
          model.fail($sformatf("UP_LEVEL %0d with a 16-word packet held, expected the 8 words beyond the FIFO", level));
      end

      east.grant = 16 + length;
      for (int tick = 0; ; tick++) begin
        if (tick == delay)
          west.queue_packet(length);
        step();
        if (tick == delay)
          header_cycle = west.last_header_cycle;
        if (tick > delay && east.grant == 0 && east.outstanding == LINK_DEPTH && !west.busy() &&
            west.credit == LINK_DEPTH)
          break;
        if (tick > 400) begin
          model.fail($sformatf("bypass case with delay %0d did not finish", delay));
          break;
        end
      end
      offset = int'(header_cycle - west.credit_cycles[credits_before + 15]);
      if (offset < lowest)
        lowest = offset;
      if (offset > highest)
        highest = offset;
      if (offset >= -8 && offset <= 8)
        covered[offset] = 1'b1;
    end
    $display("link: headers arrived from %0d to %0d cycles after the last credit of the buffered packet", lowest,
             highest);
    for (int offset = -4; offset <= 6; offset++)
      if (!covered[offset])
        model.fail($sformatf("bypass sweep never sent a header %0d cycles after the last buffered read", offset));
  endtask

  // With credit from zero, one a cycle, a waiting 16-word packet goes ahead of later 2-word packets.
  task automatic credit_from_zero();
    longint credit_start;
    longint seen_before;
    longint packets_before;
    int waited;
    set_run(1'b1);
    west.queue_packet(16);
    do
      step();
    while (west.busy());
    steps(20);
    for (int round = 0; round < 12; round++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        int readout[$];
        readout.push_back((round * 83 + tile * 7) % 1024);
        matrix.script(TILE_COLUMNS * tile + (round * 5 + tile) % TILE_COLUMNS, readout);
      end
      steps(10);
    end
    steps(20);

    seen_before = model.upstream_packets_seen;
    packets_before = model.east_packets;
    credit_start = cycle;
    east.grant = -1;
    while (model.upstream_packets_seen == seen_before && cycle < credit_start + 400)
      step();
    waited = int'(cycle - credit_start);
    $display("link: the 16-word upstream packet started %0d cycles after credit began to return", waited);
    if (model.east_packets != packets_before + 1)
      model.fail($sformatf("%0d tile packets left ahead of the waiting 16-word upstream packet",
                           model.east_packets - packets_before - 1));
    if (waited > 16 + 10)
      model.fail($sformatf("16-word upstream packet waited %0d cycles for credit returned one a cycle, at most %0d",
                           waited, 16 + 10));
  endtask

  // Run bit, register reset in mid-traffic and bunch crossing stamps.
  task automatic test_config();
    start_of_run();
    run_bit_holds_hits();
    single_readouts();
    packing_sweep();
    cluster_rate();
    stalled_readout();
    repeated_crossing();
    register_reset_in_traffic();
    drain();
    check_counters();
  endtask

  // No hit is taken before software sets the run bit; stalled readouts keep their start BC.
  task automatic run_bit_holds_hits();
    start_traffic(8, 1'b0);
    steps(60);
    set_unit(8'h5A);
    set_masks(0, 64'h0000_0000_0000_0008);
    set_masks(2, 64'h0000_0100_0000_0000);
    steps(60);
    matrix.enabled = 1'b0;
    $display("config: %0d readouts waiting when the run bit is set at cycle %0d", matrix.readouts, cycle);
    set_run(1'b1);
    drain();
  endtask

  // Pixels of one readout into an idle tile give the predicted cluster words and one packet.
  task automatic single_readouts();
    int readouts[4][$];
    readouts[0] = '{100, 101, 102, 103};
    readouts[1] = '{100, 101, 102, 103, 104, 105, 106};
    readouts[2] = '{100, 101, 102, 103, 110};
    readouts[3] = '{5, 11, 12, 30};
    for (int tile = 0; tile < TILES; tile++) begin
      for (int phase = 0; phase < 2; phase++) begin
        int column = TILE_COLUMNS * tile + 8 * phase + 3 * tile + 1;
        wait_phase(1'(phase));
        expect_packet(column, readouts[(tile + phase) % 4]);
      end
    end
  endtask

  task automatic expect_packet(int column, int addresses[$]);
    logic [31:0] words[$];
    logic [31:0] expected[$];
    logic [7:0] start_bc;
    captured.delete();
    capture = 1'b1;
    matrix.script(column, addresses);
    step();
    start_bc = matrix.readout_bc[column];
    drain();
    capture = 1'b0;
    pack_readout(column, start_bc, addresses, words);
    expected.push_back(header_word(words.size(), model.unit, 2'(column / TILE_COLUMNS), start_bc));
    foreach (words[index])
      expected.push_back(words[index]);
    if (captured != expected) begin
      model.fail($sformatf("readout of %0d pixels in column %0d at BC %02h gave %0d words on bb_e, expected %0d",
                           addresses.size(), column, start_bc, captured.size(), expected.size()));
      foreach (expected[index])
        $display("  expected %08h", expected[index]);
      foreach (captured[index])
        $display("  seen     %08h", captured[index]);
    end
  endtask

  // One readout of up to four pixels within a cluster's reach in each column, into idle tiles,
  // four tiles at a time. Each gives exactly the predicted packet.
  task automatic packing_sweep();
    set_masks(0, 64'h0);
    set_masks(2, 64'h0);
    for (int tile = 0; tile < TILES; tile++)
      model.exact_mode[tile] = 1'b1;
    for (int round = 0; round < TILE_COLUMNS; round++) begin
      int columns[TILES];
      int readouts[TILES][$];
      for (int tile = 0; tile < TILES; tile++) begin
        int base = $urandom_range(1017);
        columns[tile] = TILE_COLUMNS * tile + (round * 37 + tile * 11) % TILE_COLUMNS;
        readouts[tile].push_back(base);
        for (int offset = 1; offset <= 6 && readouts[tile].size() < 4; offset++)
          if ($urandom_range(2) == 0 || (round % 8 == 0 && offset <= 3))
            readouts[tile].push_back(base + offset);
        matrix.script(columns[tile], readouts[tile]);
      end
      step();
      for (int tile = 0; tile < TILES; tile++) begin
        logic [31:0] words[$];
        logic [7:0] start_bc = matrix.readout_bc[columns[tile]];
        pack_readout(columns[tile], start_bc, readouts[tile], words);
        model.exact[tile].push_back(header_word(words.size(), model.unit, 2'(tile), start_bc));
        foreach (words[index])
          model.exact[tile].push_back(words[index]);
      end
      for (int waited = 0; model.exact[0].size() + model.exact[1].size() + model.exact[2].size() +
                           model.exact[3].size() > 0; waited++) begin
        step();
        if (waited > 300) begin
          model.fail($sformatf("packing sweep round %0d: predicted packets did not all arrive", round));
          break;
        end
      end
    end
    drain();
    for (int tile = 0; tile < TILES; tile++) begin
      model.exact_mode[tile] = 1'b0;
      model.exact[tile].delete();
    end
    set_masks(0, 64'h0000_0000_0000_0008);
    set_masks(2, 64'h0000_0100_0000_0000);
  endtask

  // One long readout of single-hit clusters in one column of each tile. A cluster word of one hit
  // takes three cycles from its grant to the next when the framer takes it at once, and the framer
  // holds off one word for each header.
  task automatic cluster_rate();
    int addresses[$];
    int columns[TILES];
    longint first_taken[TILES];
    longint taken_before[TILES];
    int limit;
    for (int index = 0; 7 * index < 1024; index++)
      addresses.push_back(7 * index);
    limit = 3 * (addresses.size() - 1) + (addresses.size() + MAX_CLUSTERS - 1) / MAX_CLUSTERS;
    for (int tile = 0; tile < TILES; tile++) begin
      columns[tile] = TILE_COLUMNS * tile + 5 + 9 * tile;
      taken_before[tile] = matrix.taken[columns[tile]];
      first_taken[tile] = -1;
      matrix.script(columns[tile], addresses);
    end
    for (int waited = 0; matrix.busy(); waited++) begin
      step();
      for (int tile = 0; tile < TILES; tile++)
        if (first_taken[tile] < 0 && matrix.taken[columns[tile]] > taken_before[tile])
          first_taken[tile] = matrix.last_taken[columns[tile]];
      if (waited > 2000) begin
        model.fail("single-hit readouts were not taken");
        break;
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      longint span = matrix.last_taken[columns[tile]] - first_taken[tile];
      $display("config: %0d single-hit clusters of column %0d taken over %0d cycles, at most %0d allowed",
               addresses.size(), columns[tile], span, limit);
      if (span > limit)
        model.fail($sformatf("%0d single-hit clusters of column %0d took %0d cycles, at most %0d allowed",
                             addresses.size(), columns[tile], span, limit));
    end
    drain();
  endtask

  // A readout held by dc_ready keeps the BC of the cycle it started in.
  task automatic stalled_readout();
    int addresses[$] = '{200, 201, 202};
    logic [31:0] words[$];
    logic [7:0] start_bc;
    int column = 77;
    set_run(1'b0);
    steps(6);
    captured.delete();
    capture = 1'b1;
    matrix.script(column, addresses);
    step();
    start_bc = matrix.readout_bc[column];
    steps(23);
    set_run(1'b1);
    drain();
    capture = 1'b0;
    pack_readout(column, start_bc, addresses, words);
    if (captured.size() != 2 || captured[0] != header_word(1, model.unit, 2'(column / TILE_COLUMNS), start_bc) ||
        captured[1] != words[0])
      model.fail($sformatf("stalled readout in column %0d from BC %02h did not give one cluster word %08h", column,
                           start_bc, words[0]));
    else
      $display("config: readout stalled from BC %02h kept it", start_bc);
  endtask

  // Two readouts of column 192 with BC 90, 512 cycles apart, meet at the packer while tile 3 is
  // stalled by its full packet buffer. The later hit at 12 must start a word of its own.
  task automatic repeated_crossing();
    int column = 3 * TILE_COLUMNS;
    int first[$] = '{10, 12};
    int second[$] = '{12};
    int addresses[$];
    logic [7:0] bcs[$];
    logic [31:0] expected[$];
    logic [31:0] seen[$];
    longint first_start;
    longint taken_before;
    longint quiet;
    int filler[$];
    int waited;
    set_masks(0, 64'h0);
    set_masks(2, 64'h0);
    drain();
    captured.delete();
    capture = 1'b1;

    // Spend the east credit and fill tile 3's packet buffer behind it
    east.grant = 0;
    west.full_rate = 1'b1;
    for (int packet = 0; packet < LINK_DEPTH / 16; packet++)
      west.queue_packet(16);
    for (int index = 0; index < 16; index++)
      filler.push_back(7 * index);
    $display("config: east credit held from cycle %0d, single-hit readouts in columns %0d to %0d", cycle, column + 1,
             column + 4);

    // Feed tile 3 until it takes no hit for 100 cycles
    quiet = 0;
    for (waited = 0; quiet < 100 && waited < 8000; waited++) begin
      longint taken = 0;
      longint taken_now = 0;
      for (int offset = 1; offset <= 4; offset++) begin
        taken += matrix.taken[column + offset];
        if (!matrix.presenting[column + offset] && matrix.scripted[column + offset].size() == 0)
          matrix.script(column + offset, filler);
      end
      step();
      for (int offset = 1; offset <= 4; offset++)
        taken_now += matrix.taken[column + offset];
      quiet = taken_now == taken ? quiet + 1 : 0;
    end
    $display("config: tile 3 stalled at cycle %0d with %0d words sent east", cycle, east.outstanding);
    if (waited >= 8000 || east.outstanding != LINK_DEPTH)
      model.fail($sformatf("tile 3 did not stall behind the held east credit (%0d words sent)", east.outstanding));

    // First readout in the first cycle of BC 90
    while (!(phase_before && bc == 8'h8F))
      step();
    taken_before = matrix.taken[column];
    matrix.script(column, first);
    step();
    first_start = matrix.started[column];
    $display("config: readout of column %0d with addresses 10 and 12 from cycle %0d at BC %02h", column, first_start,
             matrix.readout_bc[column]);
    if (first_start != cycle || matrix.readout_bc[column] != 8'h90)
      model.fail($sformatf("readout of column %0d started at cycle %0d with BC %02h, expected cycle %0d and BC 90",
                           column, first_start, matrix.readout_bc[column], cycle));

    // Second readout exactly 512 cycles later
    while (cycle < first_start + 511)
      step();
    if (matrix.taken[column] - taken_before != 2 || dc_ready[column])
      model.fail($sformatf("column %0d took %0d hits of its first readout and has dc_ready %0d, expected 2 and 0",
                           column, matrix.taken[column] - taken_before, dc_ready[column]));
    matrix.script(column, second);
    step();
    $display("config: readout of column %0d with address 12 from cycle %0d at BC %02h, waiting for room", column,
             matrix.started[column], matrix.readout_bc[column]);
    if (matrix.started[column] != first_start + 512 || matrix.readout_bc[column] != 8'h90)
      model.fail($sformatf("second readout of column %0d started at cycle %0d with BC %02h, expected cycle %0d and BC 90",
                           column, matrix.started[column], matrix.readout_bc[column], first_start + 512));

    // Return the credit and drain
    steps(20);
    east.grant = -1;
    drain();
    capture = 1'b0;
    west.full_rate = 1'b0;

    // Compare the words of column 192 with the packing rule
    addresses = {first, second};
    bcs = '{8'h90, 8'h90, 8'h90};
    pack_entries(column, addresses, bcs, expected);
    column_words(column, seen);
    if (seen != expected) begin
      model.fail($sformatf("column %0d gave %0d cluster words for hits 10, 12 and 12 at BC 90, expected %0d", column,
                           seen.size(), expected.size()));
      foreach (expected[index])
        $display("  expected %08h", expected[index]);
      foreach (seen[index])
        $display("  seen     %08h", seen[index]);
    end
    else
      $display("config: column %0d gave %08h and %08h", column, seen[0], seen[1]);
    set_masks(0, 64'h0000_0000_0000_0008);
    set_masks(2, 64'h0000_0100_0000_0000);
  endtask

  // Cluster words of one column among the captured bb_e words, found by counting from each header
  function automatic void column_words(int column, output logic [31:0] words[$]);
    int index = 0;
    words.delete();
    while (index < captured.size()) begin
      logic [31:0] header = captured[index];
      int count = int'(header[27:24]);
      bit own = header[23:16] == model.unit && int'(header[9:8]) == column / TILE_COLUMNS;
      for (int word = 1; word <= count && index + word < captured.size(); word++)
        if (own && int'(captured[index + word][21:16]) == column % TILE_COLUMNS)
          words.push_back(captured[index + word]);
      index += count + 1;
    end
  endfunction

  // A register reset in mid-traffic leaves the unit number, masks, run bit and check enable.
  task automatic register_reset_in_traffic();
    logic [31:0] data;
    logic [1:0] response;
    set_check(1'b0, 1'b1);
    write_register(REG_ERR_INJECT, 32'h103);
    start_traffic(40, 1'b1);
    steps(200);
    register_reset_at = cycle + 2;
    axi_read(REG_CREDIT, data, response);
    wait_register_released();
    axi_read(REG_UNIT, data, response);
    if (response != RESP_OKAY || data[7:0] != 8'h5A)
      model.fail($sformatf("UNIT after a register reset reads %08h, response %02b", data, response));
    steps(200);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL");
    expect_register(REG_CHECK_T, 32'h0, 32'h1, "CHECK_T");
    expect_register(REG_CHECK_F, 32'h1, 32'h1, "CHECK_F");
    expect_register(REG_ERR_INJECT, 32'h103, 32'h11F, "ERR_INJECT");
    expect_register(tile_register(0, TILE_MASK_LO), 32'h8, '1, "MASK_LO of tile 0");
    expect_register(tile_register(2, TILE_MASK_HI), 32'h100, '1, "MASK_HI of tile 2");
    expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS");
    drain();
    write_register(REG_ERR_INJECT, 32'h0);
    set_check(1'b1, 1'b0);
  endtask

  // Move the enable pair to a new value. It passes a noncode on the way, so the sticky bit is cleared after.
  task automatic set_check(bit true_rail, bit false_rail);
    rail_check = 1'b0;
    write_register(REG_CHECK_T, {31'h0, true_rail});
    write_register(REG_CHECK_F, {31'h0, false_rail});
    rail_off = !true_rail && false_rail;
    expect_code($sformatf("enable pair %0d%0d", true_rail, false_rail));
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS after clearing");
  endtask

  // Checker: injected errors, check off, and enable pairs that are not complementary.
  task automatic test_checker();
    logic [31:0] status;
    int bits[6] = '{0, 4, 7, 9, 13, 17};
    start_of_run();
    configure(8'h63);
    start_traffic(20, 1'b1);
    steps(200);
    read_register(REG_STATUS, status);
    if (status[0] || (status[3:2] != 2'b01 && status[3:2] != 2'b10))
      model.fail($sformatf("STATUS %08h without an error", status));

    foreach (bits[index]) begin
      rail_check = 1'b0;
      write_register(REG_ERR_INJECT, 32'h100 | bits[index]);
      expect_noncode($sformatf("error injected on bit %0d", bits[index]));
      read_register(REG_STATUS, status);
      if (!status[0] || (status[3:2] != 2'b00 && status[3:2] != 2'b11))
        model.fail($sformatf("STATUS %08h with an error injected on bit %0d", status, bits[index]));
      write_register(REG_ERR_INJECT, 32'h0);
      expect_code($sformatf("injection on bit %0d removed", bits[index]));
      expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS sticky");
      write_register(REG_STATUS, 32'h1);
      expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS after clearing");
    end

    // select without enable
    write_register(REG_ERR_INJECT, 32'h005);
    steps(40);
    expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS with a select but no enable");

    // check off gives the opposite alternation, whatever the copies hold
    set_check(1'b0, 1'b1);
    write_register(REG_ERR_INJECT, 32'h109);
    steps(100);
    expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS with checking off");

    // enable pair at one value with an error injected
    rail_check = 1'b0;
    write_register(REG_CHECK_T, 32'h1);
    expect_noncode_half("CHECK_T and CHECK_F both 1 with an error injected");
    write_register(REG_CHECK_T, 32'h0);
    write_register(REG_CHECK_F, 32'h0);
    expect_noncode_half("CHECK_T and CHECK_F both 0 with an error injected");
    write_register(REG_ERR_INJECT, 32'h0);

    // enable pair at one value
    write_register(REG_STATUS, 32'h1);
    expect_noncode("CHECK_T and CHECK_F both 0");
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS with both enable rails 0");
    write_register(REG_CHECK_T, 32'h1);
    write_register(REG_CHECK_F, 32'h1);
    write_register(REG_STATUS, 32'h1);
    expect_noncode("CHECK_T and CHECK_F both 1");
    expect_register(REG_STATUS, 32'h1, 32'h1, "STATUS with both enable rails 1");
    write_register(REG_CHECK_F, 32'h0);
    rail_off = 1'b0;
    expect_code("enable pair restored");
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS after clearing");

    stuck_net_window();
    steps(100);
    drain();
    check_counters();
  endtask

  // Checking on with the copies agreeing, so every cycle must show the code of checking on. A
  // stuck checker net held from outside the bench in this window must show as noncodes within a
  // few cycles, at least in every second cycle, and set CHECK_ERR.
  task automatic stuck_net_window();
    int window = 32;
    int noncodes = 0;
    int wrong = 0;
    int first = -1;
    int run = 0;
    int longest = 0;
    logic [31:0] status;
    rail_check = 1'b0;
    stuck_window = 1'b1;
    $display("checker: stuck-net window of %0d cycles from cycle %0d", window, cycle + 1);
    for (int count = 1; count <= window; count++) begin
      step();
      if (check_rail == 2'b00 || check_rail == 2'b11) begin
        noncodes++;
        if (first < 0)
          first = count;
        run = 0;
      end
      else begin
        if (check_rail != rail_expected)
          wrong++;
        if (first >= 0)
          run++;
        if (run > longest)
          longest = run;
      end
    end
    stuck_window = 1'b0;
    read_register(REG_STATUS, status);
    $display("checker: stuck-net window: %0d noncodes and %0d codes out of order in %0d cycles, first after %0d, at most %0d cycles in a row without one, CHECK_ERR %0d",
             noncodes, wrong, window, first, longest, status[0]);
    if (noncodes > 0 || wrong > 0 || status[0])
      model.fail($sformatf("check_rail showed %0d noncodes and %0d codes out of order with checking on", noncodes,
                           wrong));
    else
      $display("checker: stuck-net window clean");
    write_register(REG_STATUS, 32'h1);
    expect_code("after the stuck-net window");
  endtask

  // A noncode from four cycles after the write's response, then at least in every second cycle.
  task automatic expect_noncode_half(string what);
    int noncodes = 0;
    bit code_before = 1'b0;
    while (cycle < axi_write_first_response + 4)
      step();
    for (int count = 0; count < 24; count++) begin
      bit code = check_rail == 2'b01 || check_rail == 2'b10;
      if (code && code_before) begin
        model.fail($sformatf("%s: check_rail %02b in two cycles in a row, expected a noncode in one of them", what,
                             check_rail));
        break;
      end
      noncodes += int'(!code);
      code_before = code;
      step();
    end
    $display("checker: %s, %0d noncodes in 24 cycles", what, noncodes);
  endtask

  // A noncode from four cycles after the write's response, then in every cycle.
  task automatic expect_noncode(string what);
    while (cycle < axi_write_first_response + 4)
      step();
    for (int count = 0; count < 24; count++) begin
      if (check_rail != 2'b00 && check_rail != 2'b11) begin
        model.fail($sformatf("%s: check_rail %02b, expected a noncode", what, check_rail));
        break;
      end
      step();
    end
  endtask

  task automatic expect_code(string what);
    steps(12);
    rail_from = cycle + 1;
    rail_check = 1'b1;
    steps(24);
    if (model.errors == 0)
      $display("checker: %s, check_rail alternates", what);
  endtask

  // Register map, strobes, unmapped addresses and requests that meet on one resource.
  task automatic test_registers();
    start_of_run();
    check_reset_values();
    for (int tile = 0; tile < TILES; tile++)
      for (int index = TILE_HITS; index <= TILE_STATUS; index++)
        expect_register(tile_register(tile, index), 32'h0, '1, "tile register");
    expect_register(REG_UP_WORDS, 32'h0, '1, "UP_WORDS");
    expect_register(REG_EAST_WORDS, 32'h0, '1, "EAST_WORDS");
    expect_register(REG_EAST_PKTS, 32'h0, '1, "EAST_PKTS");
    reserved_bits();
    strobes();
    unmapped();
    same_cycle();
    held_responses();
    register_reset_after_write();
    register_reset_before_handshake();
    configure(8'h21);
    clear_against_counts();
    mask_against_hit();
    run_against_hits();
    drain();
    check_counters();
  endtask

  // Writes of all ones: reserved bits read 0 and read-only registers keep their values.
  task automatic reserved_bits();
    logic [11:0] read_only[6] = '{REG_ID, REG_CREDIT, REG_UP_LEVEL, REG_UP_WORDS, REG_EAST_WORDS, REG_EAST_PKTS};
    logic [31:0] values[6] = '{ID_VALUE, 32'(LINK_DEPTH), 32'h0, 32'h0, 32'h0, 32'h0};
    write_register(REG_UNIT, '1);
    expect_register(REG_UNIT, 32'hFF, '1, "UNIT after all ones");
    write_register(REG_ERR_INJECT, '1);
    expect_register(REG_ERR_INJECT, 32'h11F, '1, "ERR_INJECT after all ones");
    steps(20);
    write_register(REG_ERR_INJECT, 32'h0);
    expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS with SEL 31");
    write_register(REG_CHECK_T, '1);
    expect_register(REG_CHECK_T, 32'h1, '1, "CHECK_T after all ones");
    write_register(tile_register(2, TILE_MASK_HI), '1);
    expect_register(tile_register(2, TILE_MASK_HI), '1, '1, "MASK_HI after all ones");
    write_register(tile_register(2, TILE_MASK_HI), 32'h0);
    write_register(REG_UNIT, 32'h0);
    foreach (read_only[index]) begin
      write_register(read_only[index], 32'h5A5A_5A5A);
      expect_register(read_only[index], values[index], '1, "read-only register after a write");
    end
    for (int index = TILE_HITS; index <= TILE_STATUS; index++) begin
      if (index == TILE_CLEAR)
        continue;
      write_register(tile_register(3, index), '1);
      expect_register(tile_register(3, index), 32'h0, '1, "read-only tile register after a write");
    end

    // address bits 1:0 are ignored
    write_register(REG_UNIT | 12'h3, 32'h0000_0033);
    expect_register(REG_UNIT | 12'h1, 32'h33, '1, "UNIT written and read at unaligned addresses");
    expect_register(REG_ID | 12'h2, ID_VALUE, '1, "ID read at an unaligned address");
    write_register(REG_UNIT, 32'h0);
  endtask

  task automatic strobes();
    write_register(REG_UNIT, 32'h0000_0012);
    write_register(REG_UNIT, 32'h0000_0034, 4'h0);
    expect_register(REG_UNIT, 32'h12, 32'hFF, "UNIT after a write with no strobe");
    write_register(REG_UNIT, 32'h0000_0056, 4'hE);
    expect_register(REG_UNIT, 32'h12, 32'hFF, "UNIT after a write to its upper bytes");
    write_register(tile_register(1, TILE_MASK_LO), 32'hAABB_CCDD, 4'b0101);
    expect_register(tile_register(1, TILE_MASK_LO), 32'h00BB_00DD, '1, "MASK_LO after strobes 0101");
    write_register(tile_register(1, TILE_MASK_LO), 32'h1122_3344, 4'b1010);
    expect_register(tile_register(1, TILE_MASK_LO), 32'h11BB_33DD, '1, "MASK_LO after strobes 1010");
    write_register(tile_register(3, TILE_MASK_HI), 32'hFFFF_FFFF, 4'b1000);
    expect_register(tile_register(3, TILE_MASK_HI), 32'hFF00_0000, '1, "MASK_HI after strobe 1000");
    write_register(tile_register(1, TILE_MASK_LO), 32'h0);
    write_register(tile_register(3, TILE_MASK_HI), 32'h0);

    // merge the unwritten bytes from the register written, not from the tile's last read
    write_register(tile_register(1, TILE_MASK_HI), 32'hFFFF_FFFF);
    expect_register(tile_register(1, TILE_MASK_HI), 32'hFFFF_FFFF, '1, "MASK_HI after all ones");
    write_register(tile_register(1, TILE_MASK_LO), 32'h0000_0012, 4'b0001);
    expect_register(tile_register(1, TILE_MASK_LO), 32'h0000_0012, '1, "MASK_LO after strobe 0001 behind a read of MASK_HI");
    write_register(tile_register(1, TILE_MASK_LO), 32'h0);
    write_register(tile_register(1, TILE_MASK_HI), 32'h0);

    // merge behind a read of the other mask register of the tile
    write_register(tile_register(2, TILE_MASK_LO), 32'h0000_00FF);
    expect_register(tile_register(2, TILE_MASK_HI), 32'h0, '1, "MASK_HI before a write of MASK_LO");
    write_register(tile_register(2, TILE_MASK_LO), 32'h5A00_0000, 4'b1000);
    expect_register(tile_register(2, TILE_MASK_LO), 32'h5A00_00FF, '1, "MASK_LO after strobe 1000 behind a read of MASK_HI");
    write_register(tile_register(2, TILE_MASK_LO), 32'h0);
  endtask

  task automatic unmapped();
    logic [11:0] addresses[6] = '{12'h034, 12'h03C, 12'h0FC, 12'h180, 12'h800, 12'hFFC};
    foreach (addresses[index]) begin
      logic [31:0] data;
      logic [1:0] response;
      axi_write(addresses[index], 32'hFFFF_FFFF, 4'hF, response);
      if (response != RESP_OKAY)
        model.fail($sformatf("write to unmapped %03h answered %02b", addresses[index], response));
      axi_read(addresses[index], data, response);
      if (response != RESP_OKAY || data != 0)
        model.fail($sformatf("read of unmapped %03h gave %08h, response %02b", addresses[index], data, response));
    end
    expect_register(REG_CTRL, 32'h0, 32'h1, "CTRL after unmapped writes");
    expect_register(REG_UNIT, 32'h12, 32'hFF, "UNIT after unmapped writes");
    expect_register(REG_CHECK_T, 32'h1, 32'h1, "CHECK_T after unmapped writes");
    expect_register(REG_CHECK_F, 32'h0, 32'h1, "CHECK_F after unmapped writes");
    expect_register(REG_ERR_INJECT, 32'h0, 32'h11F, "ERR_INJECT after unmapped writes");
    for (int tile = 0; tile < TILES; tile++) begin
      expect_register(tile_register(tile, TILE_MASK_LO), 32'h0, '1, "MASK_LO after unmapped writes");
      expect_register(tile_register(tile, TILE_MASK_HI), 32'h0, '1, "MASK_HI after unmapped writes");
    end
  endtask

  // A write and a read of one register in the same cycle: the read returns the new value.
  task automatic same_cycle();
    logic [11:0] addresses[3];
    logic [31:0] values[3];
    addresses[0] = REG_UNIT;
    addresses[1] = tile_register(2, TILE_MASK_HI);
    addresses[2] = tile_register(0, TILE_MASK_LO);
    values[0] = 32'h0000_00A7;
    values[1] = 32'h8000_0001;
    values[2] = 32'h0F0F_0F0F;
    foreach (addresses[index]) begin
      logic [31:0] data;
      logic [1:0] write_response;
      logic [1:0] read_response;
      axi_access(1'b1, addresses[index], values[index], 4'hF, 1'b1, addresses[index], write_response, data,
                 read_response);
      if (write_response != RESP_OKAY || read_response != RESP_OKAY || data != values[index])
        model.fail($sformatf("write of %08h and read of %03h in one cycle read %08h (responses %02b %02b)",
                             values[index], addresses[index], data, write_response, read_response));
    end
    write_register(tile_register(2, TILE_MASK_HI), 32'h0);
    write_register(tile_register(0, TILE_MASK_LO), 32'h0);
  endtask

  // Responses that the master takes only a few reg_clk cycles after they appear.
  task automatic held_responses();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    for (int wait_edges = 1; wait_edges <= 3; wait_edges++) begin
      axi_response_wait = wait_edges;
      write_register(REG_UNIT, 32'(wait_edges));
      expect_register(REG_UNIT, 32'(wait_edges), '1, "UNIT read with a held response");
      axi_access(1'b1, tile_register(3, TILE_MASK_LO), 32'h0000_F00F << wait_edges, 4'hF, 1'b1,
                 tile_register(3, TILE_MASK_LO), write_response, data, read_response);
      if (write_response != RESP_OKAY || read_response != RESP_OKAY || data != 32'h0000_F00F << wait_edges)
        model.fail($sformatf("held responses of a write and read of MASK_LO gave %08h (%02b %02b)", data,
                             write_response, read_response));
    end
    axi_response_wait = 0;
    write_register(REG_UNIT, 32'h0);
    write_register(tile_register(3, TILE_MASK_LO), 32'h0);
  endtask

  // A register reset asserted right after the handshake edge H of a write, or one active edge
  // later, and held for four active edges. The write was taken, so it is done.
  task automatic register_reset_after_write();
    logic [11:0] addresses[2];
    logic [31:0] values[2];
    addresses[0] = tile_register(0, TILE_MASK_LO);
    addresses[1] = REG_UNIT;
    values[0] = 32'h5A00_0000;
    values[1] = 32'h0000_00A5;
    foreach (addresses[index])
      for (int after = 0; after < 2; after++) begin
        logic [1:0] response;
        write_register(addresses[index], 32'h0);
        $display("registers: write of %08h to %03h with a register reset from edge H + %0d", values[index],
                 addresses[index], 2 * after + 1);
        axi_register_reset_after = after;
        axi_write(addresses[index], values[index], 4'hF, response);
        if (!axi_aborted)
          model.fail($sformatf("write to %03h ended with response %02b before the register reset", addresses[index],
                               response));
        watch_responses();
        expect_register(addresses[index], values[index], '1,
                        $sformatf("after a write whose handshake came %0d active edges before the register reset",
                                  after + 1));
      end
    write_register(tile_register(0, TILE_MASK_LO), 32'h0);
    write_register(REG_UNIT, 32'h0);
  endtask

  // The master withdraws its valids and asserts the register reset after the edge at which the
  // slave raised its readies, so no handshake took place. The write data lines keep their value
  // or change to 77. Nothing may be written or answered.
  task automatic register_reset_before_handshake();
    for (int variant = 1; variant <= 2; variant++) begin
      logic [31:0] data;
      logic [1:0] response;
      string lines = variant == 1 ? "held" : "changed to 00000077";
      write_register(REG_UNIT, 32'h20);
      $display("registers: write of 55 to UNIT withdrawn at its readies, data lines %s", lines);
      axi_withdraw = variant;
      axi_withdraw_data = 32'h77;
      axi_write(REG_UNIT, 32'h55, 4'hF, response);
      watch_responses();
      expect_register(REG_UNIT, 32'h20, '1, "after a write withdrawn by a register reset");

      $display("registers: write of 1 to CHECK_F withdrawn at its readies, data lines %s", lines);
      axi_withdraw = variant;
      axi_withdraw_data = 32'h77;
      axi_write(REG_CHECK_F, 32'h1, 4'hF, response);
      watch_responses();
      steps(8);
      expect_register(REG_CHECK_F, 32'h0, '1, "after a write withdrawn by a register reset");
      expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS after a write of CHECK_F withdrawn by a register reset");

      $display("registers: read of UNIT withdrawn at its ready");
      axi_withdraw = variant;
      axi_read(REG_UNIT, data, response);
      watch_responses();
      expect_register(REG_UNIT, 32'h20, '1, "after a read withdrawn by a register reset");
    end
    write_register(REG_UNIT, 32'h0);
  endtask

  // No response may appear in the 16 cycles after the register reset.
  task automatic watch_responses();
    int after = 0;
    if (s_axi_aresetn)
      model.fail("the access ended without the register reset");
    while (after < 16) begin
      step();
      if (s_axi_aresetn)
        after++;
      if (s_axi_aresetn && (s_axi_bvalid || s_axi_rvalid)) begin
        model.fail($sformatf("response on the bus (bvalid %0d, rvalid %0d) after an access ended by a register reset",
                             s_axi_bvalid, s_axi_rvalid));
        break;
      end
    end
  endtask

  // Counters cleared while they count every cycle.
  task automatic clear_against_counts();
    longint first_edge;
    longint last_edge;
    longint hits_at_accept;
    longint hits_at_answer;
    logic [31:0] up_words;
    logic [31:0] east_words;
    logic [31:0] east_packets;
    logic [31:0] data;
    west.full_rate = 1'b1;
    west.min_length = 16;
    west.max_length = 16;
    west.enabled = 1'b1;
    for (int column = 0; column < COLUMNS; column++)
      matrix.allowed[column] = column < 12;
    matrix.chance = 200;
    matrix.enabled = 1'b1;
    steps(100);

    // The clear lands at an edge after the handshake edge and no later than the first bvalid. The
    // edge after tick n is numbered n. A west word or a hit driven at tick n is taken at edge n, and
    // an east word seen at tick n was launched at edge n - 1.
    write_register(REG_CLEAR, 32'h7);
    first_edge = axi_write_accept_cycle;
    last_edge = axi_write_first_response - 1;
    write_register(tile_register(0, TILE_CLEAR), 32'h1);
    hits_at_accept = history_hits[axi_write_accept_cycle % HISTORY];
    hits_at_answer = history_hits[(axi_write_first_response - 1) % HISTORY];
    drain();
    for (int column = 0; column < COLUMNS; column++)
      matrix.allowed[column] = 1'b1;
    west.full_rate = 1'b0;
    west.min_length = 2;

    read_register(REG_UP_WORDS, up_words);
    read_register(REG_EAST_WORDS, east_words);
    read_register(REG_EAST_PKTS, east_packets);
    check_top_clear(first_edge, last_edge, up_words, east_words, east_packets);
    read_register(tile_register(0, TILE_HITS), data);
    check_cleared("HITS of tile 0", data, model.tile_hits[0] - hits_at_answer, model.tile_hits[0] - hits_at_accept);
    model.tile_hits[0] = data;
    write_register(REG_CLEAR, 32'h7);
    model.east_words = 0;
    model.east_packets = 0;
    west.words_sent = 0;
  endtask

  // One write clears the three top counters at one edge x. Each then holds exactly the events at
  // edge x and later: words sampled on bb_w at x or later, words and headers launched on bb_e at x or
  // later. Some edge in the allowed range must explain all three values.
  function automatic void check_top_clear(longint first_edge, longint last_edge, logic [31:0] up_words,
                                          logic [31:0] east_words, logic [31:0] east_packets);
    for (longint edge_index = first_edge; edge_index <= last_edge; edge_index++)
      if (up_words == west.words_sent - history_up[(edge_index - 1) % HISTORY] &&
          east_words == model.east_words - history_east[edge_index % HISTORY] &&
          east_packets == model.east_packets - history_packets[edge_index % HISTORY]) begin
        $display("registers: top counters cleared while counting read %0d, %0d and %0d, a clear %0d edges after the handshake",
                 up_words, east_words, east_packets, edge_index - first_edge + 1);
        return;
      end
    model.fail($sformatf("top counters cleared while counting read %0d, %0d and %0d, which no clear edge from %0d to %0d explains",
                         up_words, east_words, east_packets, first_edge, last_edge));
    for (longint edge_index = first_edge; edge_index <= last_edge; edge_index++)
      $display("  clear at edge %0d would leave %0d, %0d and %0d", edge_index,
               west.words_sent - history_up[(edge_index - 1) % HISTORY],
               model.east_words - history_east[edge_index % HISTORY],
               model.east_packets - history_packets[edge_index % HISTORY]);
  endfunction

  function automatic void check_cleared(string name, logic [31:0] value, longint lowest, longint highest);
    if (value < lowest || value > highest)
      model.fail($sformatf("%s cleared while counting reads %0d, expected %0d to %0d", name, value, lowest, highest));
    else
      $display("registers: %s cleared while counting reads %0d (%0d to %0d)", name, value, lowest, highest);
  endfunction

  // A mask write against a hit in that column: the hit is taken under one mask or the other.
  task automatic mask_against_hit();
    int column = 9;
    int outcome[$];
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] hits_before;
      logic [31:0] masked_before;
      logic [31:0] hits_after;
      logic [31:0] masked_after;
      read_register(tile_register(0, TILE_HITS), hits_before);
      read_register(tile_register(0, TILE_MASKED), masked_before);
      model.optional_column[column] = 1'b1;
      hit_at = cycle + 1 + offset;
      hit_column = column;
      hit_address = 400 + offset;
      write_register(tile_register(0, TILE_MASK_LO), 32'h1 << column);
      while (cycle <= hit_at + 2)
        step();
      drain();
      model.settle_optional();
      model.optional_column[column] = 1'b0;
      write_register(tile_register(0, TILE_MASK_LO), 32'h0);
      read_register(tile_register(0, TILE_HITS), hits_after);
      read_register(tile_register(0, TILE_MASKED), masked_after);
      if (hits_after - hits_before + masked_after - masked_before != 1)
        model.fail($sformatf("mask write with a hit %0d cycles in: HITS rose by %0d and MASKED by %0d", offset,
                             hits_after - hits_before, masked_after - masked_before));
      outcome.push_back(int'(masked_after - masked_before));
    end
    for (int index = 1; index < outcome.size(); index++)
      if (outcome[index] < outcome[index - 1])
        model.fail("a hit later than the mask write was taken under the old mask");
    if (outcome[0] != 0 || outcome[outcome.size() - 1] != 1)
      model.fail("the mask sweep did not reach both sides of the write");
    $display("registers: mask write against a hit, outcomes %p", outcome);
  endtask

  // Clearing and setting the run bit while a readout is presented.
  task automatic run_against_hits();
    for (int trial = 0; trial < 4; trial++) begin
      int addresses[$];
      int column = 130 + trial;
      for (int index = 0; index < 40; index++)
        addresses.push_back(index * 8 + trial);
      matrix.script(column, addresses);
      steps(3 + trial);
      set_run(1'b0);
      steps(20);
      set_run(1'b1);
      drain();
    end
  endtask
