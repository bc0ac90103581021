// AXI4-Lite register block

module rsu_axi_regs (
  input  logic             clk,
  input  logic             reg_clk,
  input  logic             rst_n,
  input  logic             aresetn,
  input  logic             axi_run,
  input  logic             phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic             cfg_run,
  output logic [7:0]       cfg_unit,
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [2:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0][31:0] stat_rdata,
  output logic             check_t,
  output logic             check_f,
  output logic             inject_enable,
  output logic [4:0]       inject_select,
  input  logic [1:0]       check_rail,
  input  logic [9:0]       credit,
  input  logic [9:0]       up_level,
  input  logic             up_word,
  input  logic             east_word,
  input  logic             east_packet
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5253_5501;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_UNIT = 10'h002;
  localparam logic [9:0] ADDR_CHECK_T = 10'h003;
  localparam logic [9:0] ADDR_CHECK_F = 10'h004;
  localparam logic [9:0] ADDR_ERR_INJECT = 10'h005;
  localparam logic [9:0] ADDR_STATUS = 10'h006;
  localparam logic [9:0] ADDR_CREDIT = 10'h007;
  localparam logic [9:0] ADDR_UP_LEVEL = 10'h008;
  localparam logic [9:0] ADDR_UP_WORDS = 10'h009;
  localparam logic [9:0] ADDR_EAST_WORDS = 10'h00A;
  localparam logic [9:0] ADDR_EAST_PKTS = 10'h00B;
  localparam logic [9:0] ADDR_CLEAR = 10'h00C;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_GRANT_WRITE,
    BUS_GRANT_READ,
    BUS_ACCESS,
    BUS_WRITE_RESPONSE,
    BUS_READ_RESPONSE
  } bus_state_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_TILE_READ_1,
    ENGINE_TILE_READ_2,
    ENGINE_TILE_READ_3,
    ENGINE_TILE_WRITE
  } engine_state_t;

  // Register clock side
  bus_state_t    bus_state_q;
  logic          awready_q;
  logic          wready_q;
  logic          arready_q;
  logic          bvalid_q;
  logic [1:0]    bresp_q;
  logic          rvalid_q;
  logic [1:0]    rresp_q;
  logic [31:0]   rdata_q;
  logic          request_q;
  logic          caught_q;
  logic          request_write_q;
  logic [9:0]    request_address_q;
  logic [31:0]   request_data_q;
  logic [3:0]    request_strobe_q;

  // Core side
  engine_state_t engine_q;
  logic          done_q;
  logic          engine_write_q;
  logic [1:0]    engine_tile_q;
  logic [3:0]    engine_strobe_q;
  logic [31:0]   read_data_q;
  logic [3:0]    cfg_valid_q;
  logic          cfg_write_q;
  logic [2:0]    cfg_addr_q;
  logic [31:0]   cfg_wdata_q;
  logic          run_q;
  logic [7:0]    unit_q;
  logic          check_t_q;
  logic          check_f_q;
  logic          inject_enable_q;
  logic [4:0]    inject_select_q;
  logic          check_error_q;
  logic          up_word_q;
  logic          east_word_q;
  logic          east_packet_q;
  logic [31:0]   up_words_q;
  logic [31:0]   east_words_q;
  logic [31:0]   east_packets_q;
  logic          start;
  logic          tile_access;
  logic [1:0]    tile_index;
  logic          top_write;
  logic [31:0]   top_read_value;
  logic [31:0]   byte_mask;
  logic [31:0]   tile_old;
  logic [2:0]    clear;
  logic          noncode;

  // AXI slave, one access at a time. Both halves of a write must be present
  // before the grant, and a write wins over a read offered with it. The
  // slave stands still while the core is in reset (axi_run low), because
  // the register clock then runs at the core rate. An access that was in the
  // core engine when the reset came is answered with SLVERR afterwards.
  always_ff @(posedge reg_clk) begin
    if (!aresetn) begin
      bus_state_q <= BUS_IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
      request_q <= 1'b0;
      caught_q <= 1'b0;
      request_write_q <= 1'b0;
      request_address_q <= '0;
      request_data_q <= '0;
      request_strobe_q <= '0;
    end else if (!axi_run) begin
      request_q <= 1'b0;
      if (bus_state_q == BUS_ACCESS) begin
        caught_q <= 1'b1;
      end
    end else begin
      case (bus_state_q)
        BUS_IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            bus_state_q <= BUS_GRANT_WRITE;
          end else if (s_axi_arvalid) begin
            arready_q <= 1'b1;
            bus_state_q <= BUS_GRANT_READ;
          end
        end
        // Take the request only if its valids are still high with the
        // readies. A master that starts a register reset drops the valids at
        // once, but the reset reaches this state two edges later through its
        // port register.
        BUS_GRANT_WRITE: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          if (s_axi_awvalid && s_axi_wvalid) begin
            request_q <= 1'b1;
            request_write_q <= 1'b1;
            request_address_q <= s_axi_awaddr[11:2];
            request_data_q <= s_axi_wdata;
            request_strobe_q <= s_axi_wstrb;
            bus_state_q <= BUS_ACCESS;
          end else begin
            bus_state_q <= BUS_IDLE;
          end
        end
        BUS_GRANT_READ: begin
          arready_q <= 1'b0;
          if (s_axi_arvalid) begin
            request_q <= 1'b1;
            request_write_q <= 1'b0;
            request_address_q <= s_axi_araddr[11:2];
            bus_state_q <= BUS_ACCESS;
          end else begin
            bus_state_q <= BUS_IDLE;
          end
        end
        BUS_ACCESS: begin
          if (caught_q || done_q) begin
            request_q <= 1'b0;
            caught_q <= 1'b0;
            if (request_write_q) begin
              bvalid_q <= 1'b1;
              bresp_q <= caught_q ? RESP_SLVERR : RESP_OKAY;
              bus_state_q <= BUS_WRITE_RESPONSE;
            end else begin
              rvalid_q <= 1'b1;
              rresp_q <= caught_q ? RESP_SLVERR : RESP_OKAY;
              rdata_q <= caught_q ? '0 : read_data_q;
              bus_state_q <= BUS_READ_RESPONSE;
            end
          end
        end
        BUS_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            bvalid_q <= 1'b0;
            bus_state_q <= BUS_IDLE;
          end
        end
        BUS_READ_RESPONSE: begin
          if (s_axi_rready) begin
            rvalid_q <= 1'b0;
            bus_state_q <= BUS_IDLE;
          end
        end
        default: begin
          bus_state_q <= BUS_IDLE;
        end
      endcase
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

  // Decode the request. Tile registers sit at 0x100 to 0x17F.
  assign tile_access = request_address_q[9:5] == 5'b00010;
  assign tile_index = request_address_q[4:3];
  assign byte_mask = {{8{engine_strobe_q[3]}}, {8{engine_strobe_q[2]}}, {8{engine_strobe_q[1]}}, {8{engine_strobe_q[0]}}};
  assign tile_old = stat_rdata[engine_tile_q];

  // Act once per request, in a cycle with the phase high, so the register
  // clock side sees the result at its next edge.
  assign start = request_q & ~done_q & (engine_q == ENGINE_IDLE) & phase;
  assign top_write = start & ~tile_access & request_write_q;

  // Core access engine. A tile write reads the old value first, because the
  // tile has no byte strobes. The engine keeps its own copy of the request
  // and holds the write data on cfg_wdata from the read strobe, so a write
  // that a register reset drops from the slave is still carried out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_q <= ENGINE_IDLE;
      cfg_valid_q <= '0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      read_data_q <= '0;
      done_q <= 1'b0;
      engine_write_q <= 1'b0;
      engine_tile_q <= '0;
      engine_strobe_q <= '0;
    end else begin
      case (engine_q)
        ENGINE_IDLE: begin
          if (start && tile_access) begin
            cfg_valid_q[tile_index] <= 1'b1;
            cfg_write_q <= 1'b0;
            cfg_addr_q <= request_address_q[2:0];
            cfg_wdata_q <= request_data_q;
            engine_write_q <= request_write_q;
            engine_tile_q <= tile_index;
            engine_strobe_q <= request_strobe_q;
            engine_q <= ENGINE_TILE_READ_1;
          end else if (start) begin
            read_data_q <= top_read_value;
            done_q <= 1'b1;
          end
        end
        ENGINE_TILE_READ_1: begin
          cfg_valid_q <= '0;
          engine_q <= ENGINE_TILE_READ_2;
        end
        ENGINE_TILE_READ_2: begin
          engine_q <= ENGINE_TILE_READ_3;
        end
        ENGINE_TILE_READ_3: begin
          if (engine_write_q) begin
            cfg_valid_q[engine_tile_q] <= 1'b1;
            cfg_write_q <= 1'b1;
            cfg_wdata_q <= (tile_old & ~byte_mask) | (cfg_wdata_q & byte_mask);
            engine_q <= ENGINE_TILE_WRITE;
          end else begin
            read_data_q <= tile_old;
            done_q <= request_q;
            engine_q <= ENGINE_IDLE;
          end
        end
        ENGINE_TILE_WRITE: begin
          cfg_valid_q <= '0;
          done_q <= request_q;
          engine_q <= ENGINE_IDLE;
        end
        default: begin
          engine_q <= ENGINE_IDLE;
        end
      endcase

      // Drop the done flag once the register clock side has taken it
      if (!request_q) begin
        done_q <= 1'b0;
      end
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      unit_q <= '0;
      check_t_q <= 1'b1;
      check_f_q <= 1'b0;
      inject_select_q <= '0;
    end else if (top_write && request_strobe_q[0]) begin
      case (request_address_q)
        ADDR_CTRL: run_q <= request_data_q[0];
        ADDR_UNIT: unit_q <= request_data_q[7:0];
        ADDR_CHECK_T: check_t_q <= request_data_q[0];
        ADDR_CHECK_F: check_f_q <= request_data_q[0];
        ADDR_ERR_INJECT: inject_select_q <= request_data_q[4:0];
        default: begin
        end
      endcase
    end
  end

  // Injection enable sits in byte 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_enable_q <= 1'b0;
    end else if (top_write && request_strobe_q[1] && request_address_q == ADDR_ERR_INJECT) begin
      inject_enable_q <= request_data_q[8];
    end
  end

  assign cfg_run = run_q;
  assign cfg_unit = unit_q;
  assign check_t = check_t_q;
  assign check_f = check_f_q;
  assign inject_enable = inject_enable_q;
  assign inject_select = inject_select_q;

  // Sticky checker error. A new noncode wins over a clear in the same cycle.
  assign noncode = check_rail[0] == check_rail[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_error_q <= 1'b0;
    end else if (noncode) begin
      check_error_q <= 1'b1;
    end else if (top_write && request_strobe_q[0] && request_address_q == ADDR_STATUS && request_data_q[0]) begin
      check_error_q <= 1'b0;
    end
  end

  // Traffic counters. A clear wins over a count in the same cycle.
  for (genvar k = 0; k < 3; k++) begin : g_clear
    assign clear[k] = top_write & request_strobe_q[0] & (request_address_q == ADDR_CLEAR) & request_data_q[k];
  end

  // Register the traffic events beside the counters, because they come from
  // both ends of the unit. A clear also drops the event held here, so the
  // counter holds exactly the events after the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_word_q <= 1'b0;
      east_word_q <= 1'b0;
      east_packet_q <= 1'b0;
    end else begin
      up_word_q <= up_word & ~clear[0];
      east_word_q <= east_word & ~clear[1];
      east_packet_q <= east_packet & ~clear[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[0]) begin
      up_words_q <= '0;
    end else if (up_word_q) begin
      up_words_q <= up_words_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[1]) begin
      east_words_q <= '0;
    end else if (east_word_q) begin
      east_words_q <= east_words_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear[2]) begin
      east_packets_q <= '0;
    end else if (east_packet_q) begin
      east_packets_q <= east_packets_q + 32'd1;
    end
  end

  // Read value of the top registers
  always_comb begin
    case (request_address_q)
      ADDR_ID: top_read_value = ID_VALUE;
      ADDR_CTRL: top_read_value = {31'd0, run_q};
      ADDR_UNIT: top_read_value = {24'd0, unit_q};
      ADDR_CHECK_T: top_read_value = {31'd0, check_t_q};
      ADDR_CHECK_F: top_read_value = {31'd0, check_f_q};
      ADDR_ERR_INJECT: top_read_value = {23'd0, inject_enable_q, 3'd0, inject_select_q};
      ADDR_STATUS: top_read_value = {28'd0, check_rail, 1'b0, check_error_q};
      ADDR_CREDIT: top_read_value = {22'd0, credit};
      ADDR_UP_LEVEL: top_read_value = {22'd0, up_level};
      ADDR_UP_WORDS: top_read_value = up_words_q;
      ADDR_EAST_WORDS: top_read_value = east_words_q;
      ADDR_EAST_PKTS: top_read_value = east_packets_q;
      default: top_read_value = '0;
    endcase
  end

endmodule
