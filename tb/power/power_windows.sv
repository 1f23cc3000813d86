// Activity of the netlist over one power window of the workload run

`timescale 1ns / 1ps

module power_windows;

  string window = "";
  string saif_file = "activity.saif";

  // Window edges
  // The idle window opens 64 clk falling edges after the pass ends, where the bench
  // prints idle_start_ns, and lasts the bench's idle cycles.
  task automatic wait_traffic_end();
    wait (rustaq_rc_tb.pass_active === 1'b1);
    @(negedge rustaq_rc_tb.pass_active);
    repeat (64) @(negedge rustaq_rc_tb.clk);
  endtask

  task automatic open_window();
    $display("POWER window %s start_ns %0.3f", window, $realtime);
    $dumpfile(saif_file);
    $dumpvars;
  endtask

  // The run stops 1 ps after the last edge, so that the bench's own line for that edge is printed.
  task automatic close_window();
    #0.001;
    $display("POWER window %s end_ns %0.3f", window, $realtime);
    $finish;
  endtask

  initial begin
    if ($value$plusargs("power_window=%s", window)) begin
      void'($value$plusargs("power_saif=%s", saif_file));
      case (window)
        "full": begin
          wait (rustaq_rc_tb.rst_n === 1'b0);
          @(posedge rustaq_rc_tb.rst_n);
          open_window();
          wait_traffic_end();
          close_window();
        end
        "idle": begin
          wait_traffic_end();
          open_window();
          repeat (rustaq_rc_tb.IDLE_CYCLES) @(negedge rustaq_rc_tb.clk);
          close_window();
        end
        default: $fatal(1, "unknown power window %s", window);
      endcase
    end
  end

endmodule

bind rustaq_rc_tb power_windows u_power_windows ();
