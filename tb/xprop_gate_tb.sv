// The workload on a netlist, with every control output watched for unknowns
`timescale 1ns/1ps

module xprop_gate_tb;

  ann_engine_tb bench ();

  realtime dump_from_ns = -1.0;
  realtime dump_to_ns = -1.0;
  realtime stop_ns = -1.0;
  string dump_file;

  // control outputs
  logic [8:0] control;
  assign control = {bench.flash_req_valid, bench.flash_rsp_ready, bench.code_req_valid, bench.code_rsp_ready,
                    bench.query_tready, bench.result_tvalid, bench.result_tlast, bench.apb_pready,
                    bench.apb_pslverr};

  string control_names[9] = '{"apb_pslverr", "apb_pready", "result_tlast", "result_tvalid", "query_tready",
                              "code_rsp_ready", "code_req_valid", "flash_rsp_ready", "flash_req_valid"};

  int unknown_count = 0;
  logic armed = 1'b0;

  // Watched from the release of the netlist's own resets: each change to unknown is shown,
  // and every falling clk edge with an unknown output counts against the run.
  initial begin
    wait (bench.dut.rst_n === 1'b1 && bench.dut.presetn === 1'b1);
    armed = 1'b1;
  end

  int shown = 0;

  always @(control) begin
    for (int i = 0; i < 9; i++) begin
      if (armed && shown < 10 && $isunknown(control[i])) begin
        shown++;
        $display("XPROP %s unknown at %0.1f ns", control_names[i], $realtime);
      end
    end
  end

  always @(negedge bench.clk) begin
    if (armed && $isunknown(control)) begin
      unknown_count++;
      if ($test$plusargs("stop_on_x")) begin
        #20;
        $finish;
      end
    end
  end

  // First request of each mirror once its reset has cleared it. Its cycle depends on the start state.
  initial begin
    wait (armed);
    wait (bench.dut.\u_config_tx.request$_DFFE_PP_ .QN === 1'b1);
    wait (bench.dut.\u_config_tx.request$_DFFE_PP_ .QN === 1'b0);
    $display("XPROP configuration request first rises at %0.1f ns", $realtime);
  end

  initial begin
    wait (armed);
    wait (bench.dut.\u_status_tx.request$_DFFE_PP_ .QN === 1'b1);
    wait (bench.dut.\u_status_tx.request$_DFFE_PP_ .QN === 1'b0);
    $display("XPROP status request first rises at %0.1f ns", $realtime);
  end

  final begin
    if (!armed)
      $display("XPROP FAIL: the netlist never left reset");
    else if (unknown_count == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: control outputs unknown at %0d falling edges", unknown_count);
  end

  // Mirror start state
  // With +mirror_start=V the unreset handshake flops of the configuration and status
  // mirrors start at V instead of X. Each cell's inverted D is held until 25 ns, so every
  // flop of both loops holds V at the first edge out of the core reset (25.5 ns). The
  // configuration request is held too, because the APB reset only clears it at 26.3 ns.
  // The status request is not, since the core reset clears it at 3.5 ns.
  int mirror_start;

`ifndef VERILATOR
  initial begin
    if ($value$plusargs("mirror_start=%d", mirror_start)) begin
      $display("XPROP mirrors start at %0d", mirror_start);
      force bench.dut.\u_config_tx.request$_DFFE_PP_ .int_fwire_d = !mirror_start[0];
      force bench.dut.\u_config_tx.u_ack_sync.stage1$_DFF_P_ .int_fwire_d = !mirror_start[0];
      force bench.dut.\u_config_tx.u_ack_sync.data_out$_DFF_P_ .int_fwire_d = !mirror_start[0];
      force bench.dut.\u_config_rx.u_request_sync.stage1$_DFF_P_ .int_fwire_d = !mirror_start[0];
      force bench.dut.\u_config_rx.u_request_sync.data_out$_DFF_P_ .int_fwire_d = !mirror_start[0];
      force bench.dut.\u_config_rx.ack$_DFF_P_ .int_fwire_d = !mirror_start[0];
      force bench.dut.\u_status_tx.u_ack_sync.stage1$_DFF_P_ .int_fwire_d = !mirror_start[0];
      force bench.dut.\u_status_tx.u_ack_sync.data_out$_DFF_P_ .int_fwire_d = !mirror_start[0];
      force bench.dut.\u_status_rx.u_request_sync.stage1$_DFF_P_ .int_fwire_d = !mirror_start[0];
      force bench.dut.\u_status_rx.u_request_sync.data_out$_DFF_P_ .int_fwire_d = !mirror_start[0];
      force bench.dut.\u_status_rx.ack$_DFF_P_ .int_fwire_d = !mirror_start[0];
      #25;
      release bench.dut.\u_config_tx.request$_DFFE_PP_ .int_fwire_d;
      release bench.dut.\u_config_tx.u_ack_sync.stage1$_DFF_P_ .int_fwire_d;
      release bench.dut.\u_config_tx.u_ack_sync.data_out$_DFF_P_ .int_fwire_d;
      release bench.dut.\u_config_rx.u_request_sync.stage1$_DFF_P_ .int_fwire_d;
      release bench.dut.\u_config_rx.u_request_sync.data_out$_DFF_P_ .int_fwire_d;
      release bench.dut.\u_config_rx.ack$_DFF_P_ .int_fwire_d;
      release bench.dut.\u_status_tx.u_ack_sync.stage1$_DFF_P_ .int_fwire_d;
      release bench.dut.\u_status_tx.u_ack_sync.data_out$_DFF_P_ .int_fwire_d;
      release bench.dut.\u_status_rx.u_request_sync.stage1$_DFF_P_ .int_fwire_d;
      release bench.dut.\u_status_rx.u_request_sync.data_out$_DFF_P_ .int_fwire_d;
      release bench.dut.\u_status_rx.ack$_DFF_P_ .int_fwire_d;
    end
  end
`endif

  // start state of the mirrors, before the first clock edge
  initial begin
    #0.2;
    $display("XPROP start config tx %b%b%b rx %b%b%b status tx %b%b rx %b%b%b (request, two synchronizer stages, ack; Q)",
             !bench.dut.\u_config_tx.request$_DFFE_PP_ .QN,
             !bench.dut.\u_config_tx.u_ack_sync.stage1$_DFF_P_ .QN,
             !bench.dut.\u_config_tx.u_ack_sync.data_out$_DFF_P_ .QN,
             !bench.dut.\u_config_rx.u_request_sync.stage1$_DFF_P_ .QN,
             !bench.dut.\u_config_rx.u_request_sync.data_out$_DFF_P_ .QN,
             !bench.dut.\u_config_rx.ack$_DFF_P_ .QN,
             !bench.dut.\u_status_tx.u_ack_sync.stage1$_DFF_P_ .QN,
             !bench.dut.\u_status_tx.u_ack_sync.data_out$_DFF_P_ .QN,
             !bench.dut.\u_status_rx.u_request_sync.stage1$_DFF_P_ .QN,
             !bench.dut.\u_status_rx.u_request_sync.data_out$_DFF_P_ .QN,
             !bench.dut.\u_status_rx.ack$_DFF_P_ .QN);
  end

  // Longer power-up resets
  // +presetn_low_ns=T holds the netlist's presetn low until T and +rst_n_low_ns=T its rst_n.
  // The bench's own checks still follow its own reset lines.
  realtime presetn_low_ns;
  realtime rst_n_low_ns;

`ifndef VERILATOR
  initial begin
    if ($value$plusargs("presetn_low_ns=%f", presetn_low_ns)) begin
      force bench.dut.presetn = 1'b0;
      #(presetn_low_ns);
      release bench.dut.presetn;
    end
  end

  initial begin
    if ($value$plusargs("rst_n_low_ns=%f", rst_n_low_ns)) begin
      force bench.dut.rst_n = 1'b0;
      #(rst_n_low_ns);
      release bench.dut.rst_n;
    end
  end
`endif

  // dump window
  initial begin
    if ($value$plusargs("vcd=%s", dump_file)) begin
      void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
      void'($value$plusargs("dump_to_ns=%f", dump_to_ns));
      if (dump_from_ns > 0.0)
        #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      if (dump_to_ns > 0.0) begin
        #(dump_to_ns - $realtime);
        $dumpoff;
      end
    end
  end

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("XPROP stop at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
