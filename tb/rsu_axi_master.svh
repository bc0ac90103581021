// AXI4-Lite master

  bit axi_aborted;
  longint axi_write_accept_cycle;
  longint axi_read_accept_cycle;
  longint axi_write_first_response;
  longint axi_read_first_response;
  int axi_reset_trigger;
  int axi_take_limit;
  int axi_response_wait;
  int axi_register_reset_after;
  int axi_withdraw;
  logic [31:0] axi_withdraw_data;

  task automatic axi_idle();
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // A core reset set off by the access itself: 1 at the tick a ready is first seen, 2 at the
  // tick before the handshake edge, 3 to 7 one to five cycles after that tick.
  function automatic void reset_on_access(bit at_handshake);
    int delay;
    if (axi_reset_trigger == 0 || at_handshake != (axi_reset_trigger >= 2))
      return;
    delay = at_handshake ? axi_reset_trigger - 2 : 0;
    axi_reset_trigger = 0;
    if (delay == 0)
      reset_core_now(CORE_RESET_CYCLES);
    else
      core_reset_at = cycle + delay;
  endfunction

  // Drop the valids and readies and leave the address and data lines as they are.
  task automatic axi_release_valids();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // A register reset set off by the access itself. With axi_withdraw set, the master asserts it
  // at the tick a ready is first seen, which follows the edge at which the slave raised it, drops
  // the valids there and, for axi_withdraw 2, puts axi_withdraw_data on the write data lines.
  function automatic void withdraw_on_ready();
    if (axi_withdraw == 0)
      return;
    reset_register_now();
    $display("registers: valids withdrawn and s_axi_aresetn asserted after the edge at which the slave raised its ready, cycle %0d",
             cycle);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (axi_withdraw == 2)
      s_axi_wdata = axi_withdraw_data;
    axi_withdraw = 0;
  endfunction

  // With axi_register_reset_after set, a register reset follows the handshake edge H of the
  // access. It is sampled from edge H + 1 + 2 N, where N is that count of active edges.
  function automatic void register_reset_after_handshake();
    if (axi_register_reset_after < 0)
      return;
    register_reset_at = cycle + 1 + 2 * axi_register_reset_after;
    $display("registers: handshake at edge %0d, s_axi_aresetn low from the tick after edge %0d", cycle,
             cycle + 2 * axi_register_reset_after);
    axi_register_reset_after = -1;
  endfunction

  // request to the master process and its result
  bit axi_pending;
  bit axi_request_write;
  bit axi_request_read;
  logic [11:0] axi_request_write_address;
  logic [11:0] axi_request_read_address;
  logic [31:0] axi_request_data;
  logic [3:0] axi_request_strobe;
  logic [1:0] axi_result_write_response;
  logic [1:0] axi_result_read_response;
  logic [31:0] axi_result_read_data;

  // One process performs every access, so the access code is built once and the tests only post
  // requests to it.
  initial begin
    axi_pending = 1'b0;
    forever begin
      wait (axi_pending);
      axi_transfer(axi_request_write, axi_request_write_address, axi_request_data, axi_request_strobe,
                   axi_request_read, axi_request_read_address, axi_result_write_response, axi_result_read_data,
                   axi_result_read_response);
      axi_pending = 1'b0;
    end
  end

  // One write, one read, or both presented in the same cycle.
  task automatic axi_access(input bit write, input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] strobe, input bit read, input logic [11:0] read_address,
                            output logic [1:0] write_response, output logic [31:0] read_data,
                            output logic [1:0] read_response);
    axi_request_write = write;
    axi_request_write_address = write_address;
    axi_request_data = write_data;
    axi_request_strobe = strobe;
    axi_request_read = read;
    axi_request_read_address = read_address;
    axi_pending = 1'b1;
    wait (!axi_pending);
    write_response = axi_result_write_response;
    read_data = axi_result_read_data;
    read_response = axi_result_read_response;
  endtask

  task automatic axi_transfer(input bit write, input logic [11:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] strobe, input bit read, input logic [11:0] read_address,
                              output logic [1:0] write_response, output logic [31:0] read_data,
                              output logic [1:0] read_response);
    bit address_done = !write;
    bit data_done = !write;
    bit write_done = !write;
    bit read_accepted = !read;
    bit read_done = !read;
    int waited = 0;
    int edges_presented = 0;
    int write_edges = 0;
    int read_edges = 0;
    int write_held = 0;
    int read_held = 0;
    write_response = 2'b11;
    read_response = 2'b11;
    read_data = '0;
    axi_aborted = 1'b0;
    axi_write_first_response = -1;
    axi_read_first_response = -1;
    if (write) begin
      s_axi_awaddr = write_address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = write_data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
      s_axi_bready = axi_response_wait == 0;
    end
    if (read) begin
      s_axi_araddr = read_address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = axi_response_wait == 0;
    end

    while (!(write_done && read_done)) begin
      if (s_axi_bvalid && !write_done && axi_write_first_response < 0)
        axi_write_first_response = cycle;
      if (s_axi_rvalid && !read_done && axi_read_first_response < 0)
        axi_read_first_response = cycle;
      if ((s_axi_awready && s_axi_awvalid) || (s_axi_arready && s_axi_arvalid)) begin
        reset_on_access(1'b0);
        withdraw_on_ready();
      end

      // A reg_clk edge follows every tick at which reg_phase reads 1, so the handshakes are
      // judged there and the channel signals change only on the tick after.
      if (reg_phase && s_axi_aresetn) begin
        bit write_was_accepted = address_done && data_done;
        bit read_was_accepted = read_accepted;

        // A response held by the master must stay on the bus unchanged.
        if (write_held > 0 && !write_done && (!s_axi_bvalid || s_axi_bresp != write_response))
          model.fail("write response changed before it was taken");
        if (read_held > 0 && !read_done && (!s_axi_rvalid || s_axi_rresp != read_response || s_axi_rdata != read_data))
          model.fail("read response changed before it was taken");
        if (s_axi_bvalid && !s_axi_bready && write_was_accepted) begin
          write_response = s_axi_bresp;
          write_held++;
        end
        if (s_axi_rvalid && !s_axi_rready && read_was_accepted) begin
          read_response = s_axi_rresp;
          read_data = s_axi_rdata;
          read_held++;
        end

        if (s_axi_bvalid && !write_was_accepted && !write_done)
          model.fail("bvalid before the write was taken");
        if (s_axi_rvalid && !read_was_accepted && !read_done)
          model.fail("rvalid before the read was taken");
        if (s_axi_awready != s_axi_wready && s_axi_awvalid && s_axi_wvalid)
          model.fail("awready and wready not raised together");
        if (write_was_accepted && !write_done && !s_axi_bvalid && write_edges >= 8)
          model.fail($sformatf("no write response within 8 reg_clk cycles of the handshake, address %03h",
                               write_address));
        if (read_was_accepted && !read_done && !s_axi_rvalid && read_edges >= 8)
          model.fail($sformatf("no read response within 8 reg_clk cycles of the handshake, address %03h",
                               read_address));
        // An access taken before a core reset may be answered after the reset, so only edges
        // outside the reset count against the response time.
        if (write_was_accepted && rst_n && !core_in_reset)
          write_edges++;
        if (read_was_accepted && rst_n && !core_in_reset)
          read_edges++;

        if (s_axi_awvalid && s_axi_awready)
          address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready)
          data_done = 1'b1;
        if (address_done && data_done && !write_was_accepted)
          axi_write_accept_cycle = cycle + 1;
        if (s_axi_bvalid && s_axi_bready && write_was_accepted) begin
          write_response = s_axi_bresp;
          write_done = 1'b1;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          read_accepted = 1'b1;
          axi_read_accept_cycle = cycle + 1;
        end
        if (s_axi_rvalid && s_axi_rready && read_was_accepted) begin
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          read_done = 1'b1;
        end

        edges_presented++;
        if (axi_take_limit > 0 && edges_presented >= axi_take_limit && !(address_done && data_done && read_accepted))
          model.fail($sformatf("access presented after a reset not taken within %0d reg_clk cycles", axi_take_limit));
        if ((address_done && data_done && !write_was_accepted) || (read_accepted && !read_was_accepted)) begin
          reset_on_access(1'b1);
          register_reset_after_handshake();
        end
      end

      step();
      if (write_held >= axi_response_wait)
        s_axi_bready = !write_done;
      if (read_held >= axi_response_wait)
        s_axi_rready = !read_done;
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (write_done)
        s_axi_bready = 1'b0;
      if (read_accepted)
        s_axi_arvalid = 1'b0;
      if (read_done)
        s_axi_rready = 1'b0;

      // A register reset ends the access without a response. The master drops its valids and
      // leaves the other lines, which the slave must ignore.
      if (!s_axi_aresetn) begin
        axi_aborted = 1'b1;
        axi_release_valids();
        axi_take_limit = 0;
        return;
      end
      waited++;
      if (waited > AXI_LIMIT) begin
        model.fail($sformatf("AXI access to %03h/%03h had no response after %0d cycles", write_address, read_address,
                             waited));
        axi_idle();
        axi_take_limit = 0;
        return;
      end
    end
    axi_take_limit = 0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0] unused_response;
    axi_access(1'b1, address, data, strobe, 1'b0, '0, response, unused_data, unused_response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused_response;
    axi_access(1'b0, '0, '0, '0, 1'b1, address, unused_response, data, response);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (!axi_aborted && response != RESP_OKAY)
      model.fail($sformatf("write of %08h to %03h answered %02b", data, address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (!axi_aborted && response != RESP_OKAY)
      model.fail($sformatf("read of %03h answered %02b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input string name = "");
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      model.fail($sformatf("register %03h %s reads %08h, expected %08h under mask %08h", address, name, data,
                           expected, mask));
  endtask
