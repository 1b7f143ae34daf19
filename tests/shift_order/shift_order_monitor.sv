// Order of the three shift clock groups at the clock pins inside bcjr_tb.dut
`timescale 1ps/1ps

module shift_order_monitor;

  localparam int PINS = 14;
  localparam int PULSE_PS = 1250;
  localparam int MAX_PERIODS = 1024;
  localparam int MAX_ERRORS = 20;

  // No cell delays are simulated, so a group's edges fall in the same time
  // step as their scan_clk edge. We allow 1 ps, the simulation precision, so
  // that a scan_clk half period rounded to it cannot fail the check. A group
  // on the wrong scan_clk edge is 1,250 ps off.
  localparam int TOLERANCE_PS = 1;

  // Clock pins and their groups
  wire [PINS-1:0] pin = {
    bcjr_tb.dut.u_port_out.clk,
    bcjr_tb.dut.u_collector.clk,
    bcjr_tb.dut.u_part5.clk,
    bcjr_tb.dut.u_part2.clk,
    bcjr_tb.dut.u_distributor.clk,
    bcjr_tb.dut.u_port_in.clk,
    bcjr_tb.dut.u_part4.clk,
    bcjr_tb.dut.u_part1.clk,
    bcjr_tb.dut.u_reset_sync_fabric.clk,
    bcjr_tb.dut.u_reset_sync_core.clk,
    bcjr_tb.dut.u_regfile.clk,
    bcjr_tb.dut.u_config.clk,
    bcjr_tb.dut.u_part3.clk,
    bcjr_tb.dut.u_part0.clk
  };

  int pin_group [PINS] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2};

  string pin_name [PINS] = '{
    "u_part0.clk", "u_part3.clk", "u_config.clk", "u_regfile.clk",
    "u_reset_sync_core.clk", "u_reset_sync_fabric.clk",
    "u_part1.clk", "u_part4.clk", "u_port_in.clk", "u_distributor.clk",
    "u_part2.clk", "u_part5.clk", "u_collector.clk", "u_port_out.clk"
  };

  wire shift = bcjr_tb.test_mode && bcjr_tb.scan_en;

  int errors = 0;
  int periods_seen = 0;
  int periods_checked = 0;
  int phase_pulses = 0;
  int pin_pulses [PINS];

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("SHIFT ORDER ERROR: %s", message);
    end
  endfunction

  // One shift burst: the start of each period (every second rising edge of
  // scan_clk from the first after scan_en rises) and each pin's rises.
  // Periods are judged when the burst ends, so that a group A edge in the
  // time step of a period's first scan_clk edge is never taken for the end
  // of the one before.
  bit burst_open = 1'b0;
  int scan_rises = 0;
  int periods = 0;
  longint period_start [MAX_PERIODS];
  int rise_count [PINS];
  longint rise_time [PINS][MAX_PERIODS];
  longint last_rise [PINS];

  always @(posedge shift) begin
    burst_open = 1'b1;
    scan_rises = 0;
    periods = 0;
    for (int index = 0; index < PINS; index++) begin
      rise_count[index] = 0;
      last_rise[index] = -1;
    end
  end

  always @(posedge bcjr_tb.scan_clk) begin
    if (shift) begin
      if (scan_rises % 2 == 0) begin
        if (periods < MAX_PERIODS) begin
          period_start[periods] = $time;
        end
        periods++;
      end
      scan_rises++;
    end
  end

  always @(posedge bcjr_tb.scan_phase) begin
    if (shift) begin
      phase_pulses++;
    end
  end

  for (genvar index = 0; index < PINS; index++) begin : gen_pin
    always @(posedge pin[index]) begin
      if (shift) begin
        if (rise_count[index] < MAX_PERIODS) begin
          rise_time[index][rise_count[index]] = $time;
        end
        rise_count[index]++;
        pin_pulses[index]++;
        last_rise[index] = $time;
      end
    end

    always @(negedge pin[index]) begin
      longint width;
      if (shift && last_rise[index] >= 0) begin
        width = $time - last_rise[index];
        if (width < PULSE_PS - TOLERANCE_PS || width > PULSE_PS + TOLERANCE_PS) begin
          fail($sformatf("%s pulse %0d ps wide at %0d ps", pin_name[index], width, last_rise[index]));
        end
      end
    end
  end

  // Each period must see exactly one rise of every pin, group A's at the
  // period start, B's 1,250 ps and C's 2,500 ps after it.
  task automatic judge_burst();
    longint window_start;
    longint window_end;
    longint expected;
    int seen;
    bit period_good;
    if (periods > MAX_PERIODS) begin
      fail($sformatf("burst of %0d shift periods, more than %0d", periods, MAX_PERIODS));
      return;
    end
    for (int index = 0; index < PINS; index++) begin
      if (rise_count[index] > MAX_PERIODS) begin
        fail($sformatf("%s rose %0d times in one burst", pin_name[index], rise_count[index]));
        return;
      end
      for (int rise = 0; rise < rise_count[index]; rise++) begin
        if (periods == 0 || rise_time[index][rise] < period_start[0] - TOLERANCE_PS) begin
          fail($sformatf("%s rose at %0d ps, before the first scan_clk edge of shift", pin_name[index], rise_time[index][rise]));
        end
      end
    end

    for (int period = 0; period < periods; period++) begin
      periods_seen++;
      period_good = 1'b1;
      window_start = period_start[period] - TOLERANCE_PS;
      window_end = (period + 1 < periods) ? period_start[period + 1] - TOLERANCE_PS : longint'($time);
      for (int index = 0; index < PINS; index++) begin
        expected = period_start[period] + pin_group[index] * PULSE_PS;
        seen = 0;
        for (int rise = 0; rise < rise_count[index]; rise++) begin
          if (rise_time[index][rise] >= window_start && rise_time[index][rise] < window_end) begin
            seen++;
            if (rise_time[index][rise] < expected - TOLERANCE_PS || rise_time[index][rise] > expected + TOLERANCE_PS) begin
              fail($sformatf("%s (group %c) rose %0d ps into the shift period at %0d ps, expected %0d ps",
                             pin_name[index], 8'd65 + 8'(pin_group[index]),
                             rise_time[index][rise] - period_start[period], period_start[period],
                             pin_group[index] * PULSE_PS));
              period_good = 1'b0;
            end
          end
        end
        if (seen != 1) begin
          fail($sformatf("%s rose %0d times in the shift period at %0d ps", pin_name[index], seen, period_start[period]));
          period_good = 1'b0;
        end
      end
      if (period_good) begin
        periods_checked++;
      end
    end
  endtask

  always @(negedge shift) begin
    if (burst_open) begin
      judge_burst();
      burst_open = 1'b0;
    end
  end

  // Verdict
  final begin
    if (burst_open) begin
      fail("the run ended in shift");
    end
    for (int index = 0; index < PINS; index++) begin
      if (pin_pulses[index] != phase_pulses) begin
        fail($sformatf("%s pulsed %0d times in shift, scan_phase %0d", pin_name[index], pin_pulses[index], phase_pulses));
      end
    end
    if (errors == 0 && periods_checked > 0) begin
      $display("SHIFT ORDER PASS: %0d shift periods, %0d clock pins", periods_checked, PINS);
    end else if (periods_checked == 0 && errors == 0) begin
      $display("SHIFT ORDER FAIL: no shift period seen");
    end else begin
      $display("SHIFT ORDER FAIL: %0d errors, %0d of %0d shift periods in order", errors, periods_checked, periods_seen);
    end
  end

endmodule
