// RSU neighbour models

package rsu_neighbour_pkg;

  import rsu_model_pkg::*;

  // Upstream unit: sends whole packets on the west link against its own credit count.
  class west_unit;
    rsu_model model;
    int credit;
    bit enabled;
    bit full_rate;
    int min_length;
    int max_length;
    int idle;
    int packet_length;
    logic [31:0] sending[$];
    logic [31:0] waiting[$];
    longint words_sent;
    longint last_header_cycle;
    longint credit_cycles[$];

    function new(rsu_model model);
      this.model = model;
      reset();
    endfunction

    function void reset();
      credit = LINK_DEPTH;
      enabled = 1'b0;
      full_rate = 1'b0;
      min_length = 2;
      max_length = 16;
      idle = 0;
      packet_length = 0;
      sending.delete();
      waiting.delete();
      words_sent = 0;
      last_header_cycle = 0;
      credit_cycles.delete();
    endfunction

    // Build a packet of length words whose header names another unit than this one.
    function void make_packet(int length, output logic [31:0] words[$]);
      words.delete();
      words.push_back(header_word(length - 1, model.unit ^ 8'h80, 2'($urandom_range(3)), 8'($urandom)));
      for (int index = 1; index < length; index++)
        words.push_back($urandom);
    endfunction

    function void queue_packet(int length);
      logic [31:0] words[$];
      make_packet(length, words);
      foreach (words[index])
        waiting.push_back(words[index]);
    endfunction

    function bit busy();
      return sending.size() > 0 || waiting.size() > 0;
    endfunction

    function void tick(bit credit_pulse, output bit valid, output logic [31:0] data);
      if (credit_pulse) begin
        credit_cycles.push_back(model.cycle);
        if (credit >= LINK_DEPTH)
          model.fail("bb_w_credit pulse with no word outstanding on the west link");
        else
          credit++;
      end

      // start the next packet once credit covers all of it
      if (sending.size() == 0 && idle > 0)
        idle--;
      else if (sending.size() == 0) begin
        if (waiting.size() == 0 && enabled)
          queue_packet($urandom_range(max_length, min_length));
        if (waiting.size() > 0 && credit >= int'(waiting[0][27:24]) + 1) begin
          logic [31:0] packet[$];
          int length = int'(waiting[0][27:24]) + 1;
          for (int index = 0; index < length; index++)
            packet.push_back(waiting.pop_front());
          model.send_upstream(packet);
          sending = packet;
          packet_length = length;
          last_header_cycle = model.cycle;
        end
      end

      valid = 1'b0;
      data = 32'h0;
      if (sending.size() > 0) begin
        valid = 1'b1;
        data = sending.pop_front();
        credit--;
        words_sent++;

        // Idle after a packet for about as long as it took, so the link runs at half rate.
        if (sending.size() == 0 && !full_rate)
          idle = packet_length - 1 + int'($urandom_range(2));
      end
    endfunction
  endclass

  // Downstream unit: frees every word after a fixed latency and returns one credit for it.
  class east_unit;
    rsu_model model;
    int outstanding;
    int latency;
    int grant;
    longint due[$];

    function new(rsu_model model);
      this.model = model;
      reset();
    endfunction

    function void reset();
      outstanding = 0;
      latency = 4;
      grant = -1;
      due.delete();
    endfunction

    function void tick(bit valid, output bit credit_pulse);
      if (valid) begin
        outstanding++;
        if (outstanding > LINK_DEPTH)
          model.fail($sformatf("east link has %0d words outstanding, more than the neighbour's %0d", outstanding,
                               LINK_DEPTH));
        due.push_back(model.cycle + latency);
      end
      credit_pulse = 1'b0;
      if (due.size() > 0 && due[0] <= model.cycle && grant != 0) begin
        credit_pulse = 1'b1;
        void'(due.pop_front());
        outstanding--;
        if (grant > 0)
          grant--;
      end
    endfunction
  endclass

  // Pixel matrix: one readout port per double column, addresses ascending within a readout.
  class matrix_model;
    rsu_model model;
    bit enabled;
    bit frozen;
    int chance;
    int most_hits;
    bit allowed[COLUMNS];
    bit paced[COLUMNS];
    logic [7:0] paced_bc;
    longint long_waits;
    longint repeated_waits;
    bit presenting[COLUMNS];
    logic [9:0] address[COLUMNS];
    logic [7:0] readout_bc[COLUMNS];
    int quiet[COLUMNS];
    int pending[COLUMNS][$];
    int scripted[COLUMNS][$];
    longint started[COLUMNS];
    logic [7:0] previous_bc[COLUMNS];
    longint taken[COLUMNS];
    longint last_taken[COLUMNS];
    longint readouts;

    function new(rsu_model model);
      this.model = model;
      for (int column = 0; column < COLUMNS; column++)
        address[column] = '0;
      reset();
    endfunction

    function void reset();
      enabled = 1'b0;
      frozen = 1'b0;
      chance = 64;
      most_hits = 6;
      readouts = 0;
      paced_bc = '0;
      long_waits = 0;
      repeated_waits = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        allowed[column] = 1'b1;
        paced[column] = 1'b0;
        previous_bc[column] = '0;
        presenting[column] = 1'b0;
        readout_bc[column] = '0;
        quiet[column] = 1;
        started[column] = 0;
        taken[column] = 0;
        last_taken[column] = 0;
        pending[column].delete();
        scripted[column].delete();
      end
    endfunction

    // Keep the readouts that are presented but start no new ones.
    function void halt();
      enabled = 1'b0;
      frozen = 1'b1;
      for (int column = 0; column < COLUMNS; column++)
        scripted[column].delete();
    endfunction

    // queue one readout; -1 closes it
    function void script(int column, int addresses[$]);
      foreach (addresses[index])
        scripted[column].push_back(addresses[index]);
      scripted[column].push_back(-1);
    endfunction

    function bit busy();
      for (int column = 0; column < COLUMNS; column++)
        if (presenting[column] || scripted[column].size() > 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // Random readout: ascending, mostly adjacent pixels with an occasional jump.
    function void random_readout(int column);
      int count = $urandom_range(most_hits, 1);
      int next = $urandom_range(1023);
      for (int index = 0; index < count && next <= 1023; index++) begin
        pending[column].push_back(next);
        next += ($urandom_range(3) == 0) ? $urandom_range(40, 7) : $urandom_range(3, 1);
      end
    endfunction

    // Paced readout: one or two hits low in the column, started only at paced_bc, so that the
    // next readout of the column carries the BC of this one.
    function void paced_readout(int column);
      int count = $urandom_range(2, 1);
      int next = $urandom_range(7);
      for (int index = 0; index < count; index++) begin
        pending[column].push_back(next);
        next += $urandom_range(3, 1);
      end
    endfunction

    function void tick(logic [COLUMNS-1:0] ready, logic [7:0] bc, output logic [COLUMNS-1:0] valid,
                       output logic [10*COLUMNS-1:0] addresses);
      for (int column = 0; column < COLUMNS; column++) begin

        // start a readout after at least one quiet cycle
        if (!presenting[column] && quiet[column] > 0 && !frozen) begin
          if (scripted[column].size() > 0) begin
            while (scripted[column].size() > 0 && scripted[column][0] >= 0)
              pending[column].push_back(scripted[column].pop_front());
            if (scripted[column].size() > 0)
              void'(scripted[column].pop_front());
          end
          else if (enabled && allowed[column] && paced[column]) begin
            if (bc == paced_bc)
              paced_readout(column);
          end
          else if (enabled && allowed[column] && $urandom_range(1023) < chance)
            random_readout(column);
          if (pending[column].size() > 0) begin
            presenting[column] = 1'b1;
            address[column] = 10'(pending[column].pop_front());
            previous_bc[column] = readout_bc[column];
            readout_bc[column] = bc;
            started[column] = model.cycle;
            readouts++;
          end
        end

        valid[column] = presenting[column];
        addresses[10*column +: 10] = address[column];

        // take the handshake of this cycle
        if (presenting[column] && ready[column]) begin
          // count readouts that waited for room behind a full column FIFO
          if (last_taken[column] < started[column] && model.cycle - started[column] >= 500) begin
            long_waits++;
            if (readout_bc[column] == previous_bc[column] && taken[column] > 0)
              repeated_waits++;
          end
          model.accept_hit(column, address[column], readout_bc[column]);
          taken[column]++;
          last_taken[column] = model.cycle;
          if (pending[column].size() > 0)
            address[column] = 10'(pending[column].pop_front());
          else begin
            presenting[column] = 1'b0;
            quiet[column] = 0;
          end
        end
        else if (!presenting[column])
          quiet[column]++;
      end
    endfunction
  endclass

endpackage
