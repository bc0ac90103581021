// RSU reference model

package rsu_model_pkg;

  localparam int COLUMNS = 256;
  localparam int TILES = 4;
  localparam int TILE_COLUMNS = 64;
  localparam int LINK_DEPTH = 512;
  localparam int MAX_CLUSTERS = 15;
  localparam int UPSTREAM = -1;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_UNIT = 12'h008;
  localparam logic [11:0] REG_CHECK_T = 12'h00C;
  localparam logic [11:0] REG_CHECK_F = 12'h010;
  localparam logic [11:0] REG_ERR_INJECT = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_CREDIT = 12'h01C;
  localparam logic [11:0] REG_UP_LEVEL = 12'h020;
  localparam logic [11:0] REG_UP_WORDS = 12'h024;
  localparam logic [11:0] REG_EAST_WORDS = 12'h028;
  localparam logic [11:0] REG_EAST_PKTS = 12'h02C;
  localparam logic [11:0] REG_CLEAR = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5253_5501;

  localparam int TILE_MASK_LO = 0;
  localparam int TILE_MASK_HI = 1;
  localparam int TILE_HITS = 2;
  localparam int TILE_MASKED = 3;
  localparam int TILE_WORDS = 4;
  localparam int TILE_PACKETS = 5;
  localparam int TILE_CLEAR = 6;
  localparam int TILE_STATUS = 7;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [11:0] tile_register(int tile, int index);
    return 12'(12'h100 + 32 * tile + 4 * index);
  endfunction

  // word formats
  function automatic logic [31:0] header_word(int count, logic [7:0] unit, logic [1:0] tile, logic [7:0] bc);
    return {4'hA, 4'(count), unit, 6'b0, tile, bc};
  endfunction

  function automatic logic [31:0] cluster_word(logic [7:0] bc, logic [1:0] tile, logic [5:0] column,
                                               logic [9:0] base, logic [5:0] map);
    return {bc, tile, column, base, map};
  endfunction

  function automatic bit is_header(logic [31:0] word);
    return word[31:28] == 4'hA;
  endfunction

  typedef struct packed {
    logic optional;
    logic [9:0] address;
    logic [7:0] bc;
    longint accepted;
  } hit_t;

  // Pack the entries of one column in FIFO order. An entry joins the open word when it carries
  // the word's BC and lies above the last address taken and at most 6 above the base. This holds
  // where each entry heads the FIFO when the packer looks for it, as in a stalled tile.
  function automatic void pack_entries(input int column, input int addresses[$], input logic [7:0] bcs[$],
                                       output logic [31:0] words[$]);
    int index;
    words.delete();
    index = 0;
    while (index < addresses.size()) begin
      int base;
      int last;
      logic [7:0] bc;
      logic [5:0] map;
      base = addresses[index];
      last = base;
      bc = bcs[index];
      map = '0;
      index++;
      while (index < addresses.size() && bcs[index] == bc && addresses[index] > last && addresses[index] <= base + 6)
      begin
        map[addresses[index] - base - 1] = 1'b1;
        last = addresses[index];
        index++;
      end
      words.push_back(cluster_word(bc, 2'(column / TILE_COLUMNS), 6'(column % TILE_COLUMNS), 10'(base), map));
    end
  endfunction

  // Pack one readout, for a column that starts idle with an empty FIFO and a readout that arrives
  // one hit a cycle.
  function automatic void pack_readout(input int column, input logic [7:0] bc, input int addresses[$],
                                       output logic [31:0] words[$]);
    logic [7:0] bcs[$];
    foreach (addresses[index])
      bcs.push_back(bc);
    pack_entries(column, addresses, bcs, words);
  endfunction

  class rsu_model;
    longint cycle;
    int errors;
    int error_limit = 30;

    // configuration as written
    logic [7:0] unit;
    bit masked[COLUMNS];
    bit optional_column[COLUMNS];

    // expected content
    hit_t expected[COLUMNS][$];
    logic [31:0] upstream[$];
    bit exact_mode[TILES];
    logic [31:0] exact[TILES][$];
    int passed_over[COLUMNS];

    // east packet in progress
    bit in_packet;
    int source;
    int words_left;
    int clusters_seen;
    logic [7:0] header_bc;

    // event counts
    longint hits_accepted;
    longint hits_masked;
    longint hits_seen;
    longint tile_hits[TILES];
    longint tile_masked[TILES];
    longint tile_words[TILES];
    longint tile_packets[TILES];
    longint upstream_packets_seen;
    longint upstream_words_seen;
    longint east_words;
    longint east_packets;
    int last_source;
    longint handovers[TILES + 1][TILES + 1];

    function new();
      reset();
      errors = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("BENCH ERROR cycle %0d: %s", cycle, text);
    endfunction

    // Clear what a segment reset clears, keeping the error count.
    function void reset();
      unit = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        masked[column] = 1'b0;
        optional_column[column] = 1'b0;
        expected[column].delete();
        passed_over[column] = 0;
      end
      for (int tile = 0; tile < TILES; tile++) begin
        exact_mode[tile] = 1'b0;
        exact[tile].delete();
      end
      upstream.delete();
      in_packet = 1'b0;
      source = 0;
      words_left = 0;
      clusters_seen = 0;
      header_bc = '0;
      hits_accepted = 0;
      hits_masked = 0;
      hits_seen = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        tile_hits[tile] = 0;
        tile_masked[tile] = 0;
        tile_words[tile] = 0;
        tile_packets[tile] = 0;
      end
      upstream_packets_seen = 0;
      upstream_words_seen = 0;
      east_words = 0;
      east_packets = 0;
      last_source = -2;
      foreach (handovers[from, to])
        handovers[from][to] = 0;
    endfunction

    // record a hit taken by a column
    function void accept_hit(int column, logic [9:0] address, logic [7:0] bc);
      hit_t hit;
      hit.address = address;
      hit.bc = bc;
      hit.optional = optional_column[column];
      hit.accepted = cycle;
      hits_accepted++;
      if (masked[column] && !hit.optional) begin
        hits_masked++;
        tile_masked[column / TILE_COLUMNS]++;
        return;
      end
      if (!hit.optional)
        tile_hits[column / TILE_COLUMNS]++;
      expected[column].push_back(hit);
    endfunction

    // record an upstream packet as it starts on the west link
    function void send_upstream(logic [31:0] words[$]);
      foreach (words[index])
        upstream.push_back(words[index]);
    endfunction

    function int hits_pending();
      int count = 0;
      for (int column = 0; column < COLUMNS; column++)
        foreach (expected[column][index])
          if (!expected[column][index].optional)
            count++;
      return count;
    endfunction

    function bit idle();
      return hits_pending() == 0 && upstream.size() == 0 && !in_packet;
    endfunction

    // Drop hits whose handling the test left open and that were not seen.
    function void settle_optional();
      for (int column = 0; column < COLUMNS; column++) begin
        while (expected[column].size() > 0 && expected[column][0].optional) begin
          void'(expected[column].pop_front());
          tile_masked[column / TILE_COLUMNS]++;
        end
      end
    endfunction

    // check one cycle of the east link
    function void east_cycle(bit valid, logic [31:0] word);
      if (!valid) begin
        if (in_packet)
          fail($sformatf("gap in a packet on the east link, %0d words of it missing", words_left));
        return;
      end
      east_words++;
      if (!in_packet)
        start_packet(word);
      else
        packet_word(word);
    endfunction

    function void start_packet(logic [31:0] word);
      int count;
      if (!is_header(word)) begin
        fail($sformatf("word %08h on the east link outside a packet is no header", word));
        return;
      end
      count = int'(word[27:24]);
      east_packets++;
      if (count == 0 || count > MAX_CLUSTERS)
        fail($sformatf("header %08h has a cluster count of %0d", word, count));
      if (word[23:16] == unit) begin
        source = int'(word[9:8]);
        header_bc = word[7:0];
        if (word[15:10] != 0)
          fail($sformatf("tile header %08h has bits 15:10 set", word));
        tile_packets[source]++;
        check_exact(word);
      end
      else begin
        source = UPSTREAM;
        if (upstream.size() == 0)
          fail($sformatf("header %08h with unit %02h is neither this unit's (%02h) nor an upstream packet", word,
                         word[23:16], unit));
        else if (upstream[0] != word)
          fail($sformatf("upstream header %08h, expected %08h", word, upstream[0]));
        if (upstream.size() > 0)
          void'(upstream.pop_front());
        upstream_packets_seen++;
        upstream_words_seen++;
      end
      words_left = count;
      clusters_seen = 0;
      in_packet = count > 0;
      if (last_source >= UPSTREAM)
        handovers[last_source + 1][source + 1]++;
      last_source = source;
    endfunction

    // count the source pairs of consecutive packets that were never seen
    function int handovers_missing();
      int missing = 0;
      foreach (handovers[from, to])
        if (from != to && handovers[from][to] == 0)
          missing++;
      return missing;
    endfunction

    function void packet_word(logic [31:0] word);
      if (source == UPSTREAM) begin
        upstream_words_seen++;
        if (upstream.size() == 0)
          fail($sformatf("upstream word %08h beyond the words sent", word));
        else begin
          if (upstream[0] != word)
            fail($sformatf("upstream word %08h, expected %08h", word, upstream[0]));
          void'(upstream.pop_front());
        end
      end
      else
        cluster(word);
      words_left--;
      in_packet = words_left > 0;
    endfunction

    function void cluster(logic [31:0] word);
      int column;
      int address;
      logic [7:0] bc;
      logic [9:0] base;
      logic [5:0] map;
      bc = word[31:24];
      base = word[15:6];
      map = word[5:0];
      column = source * TILE_COLUMNS + int'(word[21:16]);
      tile_words[source]++;
      check_exact(word);
      check_fairness(column);
      if (word[23:22] != 2'(source))
        fail($sformatf("cluster word %08h names tile %0d inside a packet of tile %0d", word, word[23:22], source));
      if (clusters_seen == 0 && bc != header_bc)
        fail($sformatf("first cluster word %08h has BC %02h, its header %02h", word, bc, header_bc));
      clusters_seen++;
      for (int bit_index = -1; bit_index < 6; bit_index++) begin
        if (bit_index >= 0 && !map[bit_index])
          continue;
        address = int'(base) + bit_index + 1;
        if (address > 1023) begin
          fail($sformatf("cluster word %08h of column %0d maps address %0d", word, column, address));
          continue;
        end
        take_hit(column, 10'(address), bc, word);
      end
    endfunction

    // Where packing is determined, the tile's words must be exactly the predicted ones.
    function void check_exact(logic [31:0] word);
      if (!exact_mode[source])
        return;
      if (exact[source].size() == 0)
        fail($sformatf("tile %0d sent %08h where no word was predicted", source, word));
      else begin
        if (exact[source][0] != word)
          fail($sformatf("tile %0d sent %08h, predicted %08h", source, word, exact[source][0]));
        void'(exact[source].pop_front());
      end
    endfunction

    // A column that holds a hit is granted within 64 grants. Every word whose first hit came later
    // than the head hit of another column of its tile was granted while that column waited.
    function void check_fairness(int column);
      int first = (column / TILE_COLUMNS) * TILE_COLUMNS;
      longint opened;
      if (expected[column].size() == 0)
        return;
      opened = expected[column][0].accepted;
      passed_over[column] = 0;
      for (int other = first; other < first + TILE_COLUMNS; other++) begin
        if (other == column || expected[other].size() == 0 || expected[other][0].optional ||
            expected[other][0].accepted >= opened)
          continue;
        passed_over[other]++;
        if (passed_over[other] == TILE_COLUMNS + 1)
          fail($sformatf("column %0d held a hit from cycle %0d through %0d grants to other columns", other,
                         expected[other][0].accepted, TILE_COLUMNS + 1));
      end
    endfunction

    function void take_hit(int column, logic [9:0] address, logic [7:0] bc, logic [31:0] word);
      while (expected[column].size() > 0 && expected[column][0].optional &&
             expected[column][0].address != address) begin
        void'(expected[column].pop_front());
        tile_masked[column / TILE_COLUMNS]++;
      end
      if (expected[column].size() == 0) begin
        fail($sformatf("cluster word %08h: column %0d address %0d BC %02h was never taken", word, column, address, bc));
        return;
      end
      if (expected[column][0].address != address || expected[column][0].bc != bc)
        fail($sformatf("cluster word %08h: column %0d address %0d BC %02h, expected address %0d BC %02h", word, column,
                       address, bc, expected[column][0].address, expected[column][0].bc));
      if (expected[column][0].optional)
        tile_hits[column / TILE_COLUMNS]++;
      void'(expected[column].pop_front());
      hits_seen++;
    endfunction

    function void report_pending();
      int shown = 0;
      for (int column = 0; column < COLUMNS && shown < 8; column++)
        if (expected[column].size() > 0) begin
          $display("  column %0d still expects %0d hits, first address %0d BC %02h", column,
                   expected[column].size(), expected[column][0].address, expected[column][0].bc);
          shown++;
        end
      if (upstream.size() > 0)
        $display("  %0d upstream words still expected, first %08h", upstream.size(), upstream[0]);
    endfunction
  endclass

endpackage
