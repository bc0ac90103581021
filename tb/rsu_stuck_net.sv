// Stuck nets of the checker

module rsu_stuck_net;

  string net;
  int value;

  initial begin
    if (!$value$plusargs("stuck=%s", net))
      net = "";
    if (!$value$plusargs("stuck_value=%d", value))
      value = 0;
  end

  // Hold the chosen net of the checker while the bench's stuck-net window is open
  always @(rsu_top_tb.stuck_window)
    if (rsu_top_tb.stuck_window) begin
      $display("stuck: %s held at %0d from cycle %0d", net, value, rsu_top_tb.cycle);
      case (net)
        "": begin
        end
        "check_t": force rsu_top_tb.dut.u_checker.check_t = value[0];
        "check_f": force rsu_top_tb.dut.u_checker.check_f = value[0];
        "enable_leaf[0]": force rsu_top_tb.dut.u_checker.enable_leaf[0] = value[0];
        "enable_leaf[1]": force rsu_top_tb.dut.u_checker.enable_leaf[1] = value[0];
        "rail_next[0]": force rsu_top_tb.dut.u_checker.rail_next[0] = value[0];
        "rail_next[1]": force rsu_top_tb.dut.u_checker.rail_next[1] = value[0];
        default: $display("stuck: ERROR no net named %s", net);
      endcase
    end
    else if (net != "") begin
      $display("stuck: %s released at cycle %0d", net, rsu_top_tb.cycle);
      case (net)
        "check_t": release rsu_top_tb.dut.u_checker.check_t;
        "check_f": release rsu_top_tb.dut.u_checker.check_f;
        "enable_leaf[0]": release rsu_top_tb.dut.u_checker.enable_leaf[0];
        "enable_leaf[1]": release rsu_top_tb.dut.u_checker.enable_leaf[1];
        "rail_next[0]": release rsu_top_tb.dut.u_checker.rail_next[0];
        "rail_next[1]": release rsu_top_tb.dut.u_checker.rail_next[1];
        default: begin
        end
      endcase
    end

endmodule

bind rsu_top_tb rsu_stuck_net u_stuck_net ();
