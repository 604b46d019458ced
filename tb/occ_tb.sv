`timescale 1ns / 1ps

module occ_tb;

  // PORTS
  logic clk_obs = 1'b0;
  logic clk_kal = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic test_occ_sel = 1'b0;
  logic rst_obs_n = 1'b0;
  logic rst_kal_n = 1'b0;
  logic rst_apb_n = 1'b0;
  wire  obs_clk;
  wire  kal_clk;
  wire  apb_clk;
  wire  obs_rst;
  wire  kal_rst;
  wire  apb_rst;

  // SCAN CHAINS
  // A netlist run brings the chain places of the reset retiming flops, counted from scan_in (in
  // the cut, from its scan data nets). The RTL has no chains and loads nothing.
`ifdef OCC_RESET_LOAD
`include "reset_load.svh"
`else
  localparam int SCAN_CHAINS = 1;
  localparam int RETIME_CHAIN [2][2] = '{'{-1, -1}, '{-1, -1}};
  localparam int RETIME_AHEAD [2][2] = '{'{0, 0}, '{0, 0}};
  localparam bit RETIME_INVERTED [2][2] = '{'{1'b0, 1'b0}, '{1'b0, 1'b0}};
`endif
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  clock_ctrl dut (
    .clk_obs      (clk_obs),
    .clk_kal      (clk_kal),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_occ_sel (test_occ_sel),
    .rst_obs_n    (rst_obs_n),
    .rst_kal_n    (rst_kal_n),
    .rst_apb_n    (rst_apb_n),
`ifdef OCC_RESET_LOAD
    .scan_in      (scan_in),
`endif
    .obs_clk      (obs_clk),
    .kal_clk      (kal_clk),
    .apb_clk      (apb_clk),
    .obs_rst      (obs_rst),
    .kal_rst      (kal_rst),
    .apb_rst      (apb_rst)
  );

  int    seed = 1;
  int    errors = 0;
  real   obs_period = 0.941;
  real   kal_period = 1.25;
  real   apb_period = 10.0;
  real   scan_period = 10.0;
  real   period [2];                      // fast clocks, obs and kal
  real   high [2];
  real   shortest [3];                    // fast half period, the shortest legal pulse
  real   tolerance = 0.0005;              // below the 1 ps resolution
  string name [2] = '{"obs", "kal"};

  // Bad inputs, which must make the bench fail
  real   squeeze = 0.0;                   // one clk_obs burst pulse cut to this width
  bit    extra = 1'b0;                    // one pulse forced onto kal_clk after a burst

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic bit near(real value, real target);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  function automatic int picoseconds(real value);
    return $rtoi(value * 1000.0 + 0.5);
  endfunction

  // CLOCKS
  real obs_cut = 0.0;                     // width of the next clk_obs high phase, when set

  task automatic start_clocks();
    real obs_phase = $urandom_range(999) * period[0] / 1000.0;
    real kal_phase = $urandom_range(999) * period[1] / 1000.0;
    real apb_phase = $urandom_range(999) * apb_period / 1000.0;
    real scan_phase = $urandom_range(999) * scan_period / 1000.0;
    fork
      begin
        #(obs_phase);
        forever begin
          #(period[0] - high[0]) clk_obs = 1'b1;
          if (obs_cut > 0.0) begin
            #(obs_cut) clk_obs = 1'b0;
            #(high[0] - obs_cut);
            obs_cut = 0.0;
          end else begin
            #(high[0]) clk_obs = 1'b0;
          end
        end
      end
      begin
        #(kal_phase);
        forever begin
          #(period[1] - high[1]) clk_kal = 1'b1;
          #(high[1]) clk_kal = 1'b0;
        end
      end
      begin
        #(apb_phase);
        forever begin
          #(apb_period / 2.0) pclk = 1'b1;
          #(apb_period / 2.0) pclk = 1'b0;
        end
      end
      begin
        #(scan_phase);
        forever begin
          #(scan_period / 2.0) scan_clk = 1'b1;
          #(scan_period / 2.0) scan_clk = 1'b0;
        end
      end
    join_none
  endtask

  // CASES
  // A case gathers the runs of one mode change at one controller: the shortest pulses at its
  // output, what each run counted, and the errors raised in its windows.
  int    active [2] = '{-1, -1};          // case measuring each output
  int    errors_before [2];
  int    case_control [$];
  string case_name [$];
  string case_expect [$];
  int    case_runs [$];
  int    case_errors [$];
  real   case_high [$];
  real   case_low [$];
  int    tally [string];                  // runs per case and count

  function automatic int new_case(int control, string title, string expected);
    case_control.push_back(control);
    case_name.push_back(title);
    case_expect.push_back(expected);
    case_runs.push_back(0);
    case_errors.push_back(0);
    case_high.push_back(1.0e9);
    case_low.push_back(1.0e9);
    return case_name.size() - 1;
  endfunction

  task automatic begin_run(int index);
    active[case_control[index]] = index;
    errors_before[case_control[index]] = errors;
    clear_pulses();
  endtask

  task automatic end_run(int index, string counted);
    int control = case_control[index];
    case_runs[index]++;
    case_errors[index] += errors - errors_before[control];
    tally[$sformatf("%0d|%s", index, counted)]++;
    active[control] = -1;
  endtask

  task automatic report_cases(output int passed, output int failed);
    string key;
    string seen;
    string prefix;
    passed = 0;
    failed = 0;
    for (int index = 0; index < case_name.size(); index++) begin
      seen = "";
      prefix = $sformatf("%0d|", index);
      if (tally.first(key))
        do
          if (key.len() > prefix.len() && key.substr(0, prefix.len() - 1) == prefix)
            seen = {seen, (seen == "") ? "" : ", ",
                    $sformatf("%s (%0d)", key.substr(prefix.len(), key.len() - 1), tally[key])};
        while (tally.next(key));
      if (case_errors[index] == 0 && case_runs[index] > 0)
        passed++;
      else
        failed++;
      $display("CASE|%s|%s|%s|%0d|%s|%0d|%0d|%s", name[case_control[index]], case_name[index],
               case_expect[index], case_runs[index], seen, picoseconds(case_high[index]),
               picoseconds(case_low[index]),
               (case_errors[index] == 0 && case_runs[index] > 0) ? "pass" : "FAIL");
    end
  endtask

  // PULSE MONITORS
  // Every pulse is checked while watching. A controller's pulse must be as wide as the high
  // phase of its fast clock or of scan_clk, and no gap shorter than the fast half period.
  bit  watching = 1'b0;
  real last_edge [3] = '{0.0, 0.0, 0.0};
  real least_high [3] = '{1.0e9, 1.0e9, 1.0e9};
  real least_low [3] = '{1.0e9, 1.0e9, 1.0e9};
  int  rises [2] = '{0, 0};
  real pulse_rise [2][$];
  real pulse_width [2][$];
  real scan_rises [$];
  int  domain_resets [2] = '{0, 0};

  function automatic void edge_seen(int output_index, bit level);
    real width = $realtime - last_edge[output_index];
    string which = (output_index == 2) ? "apb" : name[output_index];
    last_edge[output_index] = $realtime;
    if (output_index < 2 && level)
      rises[output_index]++;
    if (!watching)
      return;
    if (level) begin
      if (width < least_low[output_index])
        least_low[output_index] = width;
      if (output_index < 2 && active[output_index] >= 0 && width < case_low[active[output_index]])
        case_low[active[output_index]] = width;
      if (width < shortest[output_index] - tolerance)
        fail($sformatf("%s_clk low pulse of %0.4f ns", which, width));
    end else begin
      if (width < least_high[output_index])
        least_high[output_index] = width;
      if (output_index < 2 && active[output_index] >= 0 && width < case_high[active[output_index]])
        case_high[active[output_index]] = width;
      if (width < shortest[output_index] - tolerance)
        fail($sformatf("%s_clk high pulse of %0.4f ns", which, width));
      else if (output_index < 2 && !near(width, high[output_index]) && !near(width, scan_period / 2.0))
        fail($sformatf("%s_clk high pulse of %0.4f ns, neither clock's high phase", which, width));
      if (output_index < 2) begin
        pulse_rise[output_index].push_back($realtime - width);
        pulse_width[output_index].push_back(width);
      end
    end
  endfunction

  always @(obs_clk) edge_seen(0, obs_clk);
  always @(kal_clk) edge_seen(1, kal_clk);
  always @(apb_clk) edge_seen(2, apb_clk);
  always @(posedge scan_clk) scan_rises.push_back($realtime);
  always @(posedge obs_rst) domain_resets[0]++;
  always @(posedge kal_rst) domain_resets[1]++;

  task automatic clear_pulses();
    for (int control = 0; control < 2; control++) begin
      pulse_rise[control].delete();
      pulse_width[control].delete();
    end
    scan_rises.delete();
  endtask

  // PULSE COUNTS
  // Pulses are counted by their rising edge, from start up to but not including stop.
  function automatic int fast_count(int control, real start, real stop);
    int count = 0;
    for (int i = 0; i < pulse_rise[control].size(); i++)
      if (pulse_rise[control][i] >= start && pulse_rise[control][i] < stop
          && near(pulse_width[control][i], high[control]))
        count++;
    return count;
  endfunction

  function automatic int scan_count(int control, real start, real stop);
    int count = 0;
    for (int i = 0; i < pulse_rise[control].size(); i++)
      if (pulse_rise[control][i] >= start && pulse_rise[control][i] < stop
          && near(pulse_width[control][i], scan_period / 2.0))
        count++;
    return count;
  endfunction

  function automatic int scan_clock_count(real start, real stop);
    int count = 0;
    for (int i = 0; i < scan_rises.size(); i++)
      if (scan_rises[i] >= start && scan_rises[i] < stop)
        count++;
    return count;
  endfunction

  // Fast pulses from start on, in runs of pulses one fast period apart
  int  run_length [$];
  real run_start [$];

  function automatic void find_runs(int control, real start);
    real previous = -1.0e9;
    run_length.delete();
    run_start.delete();
    for (int i = 0; i < pulse_rise[control].size(); i++) begin
      if (pulse_rise[control][i] < start || !near(pulse_width[control][i], high[control]))
        continue;
      if (run_length.size() > 0 && near(pulse_rise[control][i] - previous, period[control]))
        run_length[run_length.size() - 1]++;
      else begin
        run_length.push_back(1);
        run_start.push_back(pulse_rise[control][i]);
      end
      previous = pulse_rise[control][i];
    end
  endfunction

  // CHECKS
  // every scan_clk pulse from start passes
  task automatic expect_scan_clock(int control, real start, string what);
    real stop = $realtime - scan_period;
    int  seen = scan_count(control, start, stop);
    int  given = scan_clock_count(start, stop);
    if (seen != given)
      fail($sformatf("%s: %0d %s_clk pulses for %0d scan_clk pulses", what, seen, name[control], given));
    if (fast_count(control, start, $realtime) != 0)
      fail($sformatf("%s: %0d fast pulses at %s_clk in shift mode", what,
                     fast_count(control, start, $realtime), name[control]));
  endtask

  // one pulse per fast cycle from start
  task automatic expect_fast_clock(int control, real start, string what);
    real stop = $realtime - period[control];
    int  seen = fast_count(control, start, stop);
    int  cycles = $rtoi((stop - start) / period[control]);
    if (seen < cycles || seen > cycles + 1)
      fail($sformatf("%s: %0d %s_clk pulses in %0d fast cycles", what, seen, name[control], cycles));
    if (scan_count(control, start, $realtime) != 0)
      fail($sformatf("%s: scan pulses at %s_clk in functional mode", what, name[control]));
  endtask

  real burst_end [2] = '{0.0, 0.0};      // latest end of a burst after its trigger

  // exactly two fast pulses one period apart after the trigger, and nothing at the other output
  task automatic expect_burst(int control, real trigger, string what, output int pulses);
    int other = 1 - control;
    find_runs(control, trigger);
    pulses = fast_count(control, trigger, $realtime);
    if (run_length.size() != 1 || run_length[0] != 2)
      fail($sformatf("%s: %0d fast pulses at %s_clk in %0d runs after scan_en fell, expected 2 in one",
                     what, pulses, name[control], run_length.size()));
    else if (run_start[0] + period[control] + high[control] - trigger > burst_end[control])
      burst_end[control] = run_start[0] + period[control] + high[control] - trigger;
    if (scan_count(control, trigger, $realtime) != 0)
      fail($sformatf("%s: scan pulses at %s_clk in capture", what, name[control]));
    if (fast_count(other, trigger, $realtime) + scan_count(other, trigger, $realtime) != 0)
      fail($sformatf("%s: %s_clk pulsed in a capture of the %s domain", what, name[other], name[control]));
  endtask

  task automatic phase_delay();
    #($urandom_range(9999) * scan_period / 10000.0);
  endtask

  task automatic enter_func(int control);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(100.0);
    test_occ_sel = 1'(control);
    #(50.0);
  endtask

  task automatic enter_shift();
    phase_delay();
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(4.0 * scan_period);
  endtask

  task automatic set_domain_reset(int control, bit level);
    if (control == 0)
      rst_obs_n = level;
    else
      rst_kal_n = level;
  endtask

  // Shift until both retiming flops of the domain hold the reset deasserted, and return on the
  // last shift edge. Every other bit shifted in is 0.
  task automatic load_reset_deasserted(int control);
    int depth = 0;
    for (int stage = 0; stage < 2; stage++)
      if (RETIME_CHAIN[control][stage] >= 0 && RETIME_AHEAD[control][stage] + 1 > depth)
        depth = RETIME_AHEAD[control][stage] + 1;
    for (int left = depth - 1; left >= 0; left--) begin
      @(negedge scan_clk);
      scan_in = '0;
      for (int stage = 0; stage < 2; stage++)
        if (RETIME_CHAIN[control][stage] >= 0 && RETIME_AHEAD[control][stage] == left)
          scan_in[RETIME_CHAIN[control][stage]] = RETIME_INVERTED[control][stage];
      @(posedge scan_clk);
    end
    if (depth == 0)
      @(posedge scan_clk);
  endtask

  // DIRECTED CASES
  // One controller at a time, selected by test_occ_sel. Every mode change comes at a random
  // phase of all clocks. A trigger is scan_en falling in test mode.
  task automatic controller_cases(int control);
    int  functional = new_case(control, "functional", "one pulse per fast cycle");
    int  to_shift = new_case(control, "func to shift", "fast pulses stop within 4 cycles, then every scan_clk pulse");
    int  to_capture = new_case(control, "shift to capture", "exactly 2 fast pulses one period apart");
    int  back_to_shift = new_case(control, "capture to shift", "every scan_clk pulse, no fast pulse");
    int  to_func = new_case(control, "capture to func", "the fast clock again within 20 cycles");
    int  near_shift = new_case(control, "trigger near func to shift", "fast tail of at most 4, then 2 or none");
    int  near_release = new_case(control, "trigger near capture to shift", "2 or none, then every scan_clk pulse");
    int  near_func = new_case(control, "trigger near capture to func", "2 or none, then the fast clock");
    int  reset_burst = new_case(control, "reset during a burst", "exactly 2 fast pulses, domain reset stays low");
    real change;
    real trigger;
    int  pulses;
    int  tail;
    int  burst;
    int  first;
    int  rises_seen;
    int  resets;

    enter_func(control);
    begin_run(functional);
    change = $realtime;
    #(200.0);
    expect_fast_clock(control, change, "functional");
    end_run(functional, $sformatf("%0d fast in 200 ns", fast_count(control, change, change + 200.0)));

    // func, shift, capture, shift, capture, func
    for (int run = 0; run < 10; run++) begin
      enter_func(control);
      phase_delay();
      begin_run(to_shift);
      change = $realtime;
      test_mode = 1'b1;
      scan_en = 1'b1;
      #(8.0 * scan_period);
      tail = fast_count(control, change, $realtime);
      if (fast_count(control, change + 4.0 * period[control] + tolerance, $realtime) != 0)
        fail($sformatf("func to shift: fast pulses at %s_clk after 4 cycles", name[control]));
      expect_scan_clock(control, change + 2.0 * scan_period, "func to shift");
      end_run(to_shift, $sformatf("%0d fast, then scan_clk", tail));

      for (int trigger_index = 0; trigger_index < 2; trigger_index++) begin
        phase_delay();
        begin_run(to_capture);
        trigger = $realtime;
        scan_en = 1'b0;
        if (control == 0 && squeeze > 0.0 && run == 0 && trigger_index == 0)
          fork
            begin
              @(posedge obs_clk);
              obs_cut = squeeze;
            end
          join_none
        if (control == 1 && extra && run == 0 && trigger_index == 0)
          fork
            begin
              #(40.0);
              force kal_clk = 1'b1;
              #(high[1]);
              release kal_clk;
            end
          join_none
        #(100.0 + $urandom_range(50));
        expect_burst(control, trigger, "shift to capture", pulses);
        end_run(to_capture, $sformatf("%0d fast", pulses));

        phase_delay();
        if (trigger_index == 0) begin
          begin_run(back_to_shift);
          change = $realtime;
          scan_en = 1'b1;
          #(6.0 * scan_period);
          expect_scan_clock(control, change, "capture to shift");
          end_run(back_to_shift, $sformatf("%0d scan", scan_count(control, change, $realtime)));
        end else begin
          begin_run(to_func);
          change = $realtime;
          test_mode = 1'b0;
          #(150.0);
          find_runs(control, change);
          expect_fast_clock(control, change + 20.0 * period[control], "capture to func");
          if (run_start.size() > 0)
            end_run(to_func, $sformatf("fast clock after %0d cycles",
                                       $rtoi((run_start[run_start.size() - 1] - change) / period[control]) + 1));
          else
            end_run(to_func, "no fast clock");
        end
      end
    end

    // trigger 0 to 12 fast cycles after test_mode and scan_en rise
    for (int step = 0; step < 48; step++) begin
      enter_func(control);
      phase_delay();
      begin_run(near_shift);
      change = $realtime;
      test_mode = 1'b1;
      scan_en = 1'b1;
      #(step * period[control] / 4.0);
      trigger = $realtime;
      scan_en = 1'b0;
      #(100.0);
      find_runs(control, change);
      first = (run_length.size() > 0 && run_start[0] < change + period[control] + tolerance) ? 1 : 0;
      tail = first ? run_length[0] : 0;
      burst = 0;
      if (tail > 4)
        fail($sformatf("trigger near func to shift: %0d fast pulses after test_mode rose", tail));
      for (int i = first; i < run_length.size(); i++) begin
        burst = run_length[i];
        if (i > first || burst != 2 || run_start[i] < trigger)
          fail($sformatf("trigger near func to shift: %0d fast pulses from %0.3f ns", burst, run_start[i]));
      end
      if (fast_count(1 - control, change + 4.0 * period[1 - control] + tolerance, $realtime) != 0)
        fail($sformatf("trigger near func to shift: %s_clk pulsed", name[1 - control]));
      if (scan_count(control, trigger, $realtime) != 0)
        fail("trigger near func to shift: scan pulses in capture");
      end_run(near_shift, $sformatf("%0d tail + %0d", tail, burst));
    end

    // scan_en back 0 to 12 fast cycles after the trigger
    enter_func(control);
    enter_shift();
    for (int step = 0; step < 48; step++) begin
      phase_delay();
      begin_run(near_release);
      trigger = $realtime;
      scan_en = 1'b0;
      #(step * period[control] / 4.0);
      change = $realtime;
      scan_en = 1'b1;
      #(60.0);
      find_runs(control, trigger);
      burst = (run_length.size() > 0) ? run_length[0] : 0;
      if (run_length.size() > 1 || (burst != 0 && burst != 2))
        fail($sformatf("trigger near capture to shift: %0d fast pulses in %0d runs", burst, run_length.size()));
      if (scan_count(control, trigger, change) != 0)
        fail("trigger near capture to shift: scan pulse while scan_en was low");
      if (fast_count(1 - control, trigger, $realtime) != 0)
        fail($sformatf("trigger near capture to shift: %s_clk pulsed", name[1 - control]));
      expect_scan_clock(control, trigger + 40.0, "trigger near capture to shift");

      // With scan_en back before the controller saw it fall, one scan pulse can come first.
      first = (burst != 0) ? scan_count(control, trigger, run_start[0]) : 0;
      end_run(near_release, (first != 0) ? $sformatf("%0d scan, %0d fast", first, burst)
                                         : $sformatf("%0d fast", burst));
      #(2.0 * scan_period);
    end

    // test_mode falls 0 to 12 fast cycles after the trigger
    for (int step = 0; step < 48; step++) begin
      enter_func(control);
      enter_shift();
      phase_delay();
      begin_run(near_func);
      trigger = $realtime;
      scan_en = 1'b0;
      #(step * period[control] / 4.0);
      change = $realtime;
      test_mode = 1'b0;
      #(150.0);
      find_runs(control, trigger);
      if (run_length.size() == 0)
        fail("trigger near capture to func: no fast clock");
      else begin
        for (int i = 0; i < run_length.size() - 1; i++)
          if (i > 0 || run_length[i] != 2)
            fail($sformatf("trigger near capture to func: %0d fast pulses from %0.3f ns", run_length[i], run_start[i]));
        burst = (run_length.size() > 1) ? run_length[0] : 0;
      end
      expect_fast_clock(control, $realtime - 60.0, "trigger near capture to func");
      if (scan_count(control, trigger, $realtime) != 0)
        fail("trigger near capture to func: scan pulses after the trigger");
      end_run(near_func, (burst == 2) ? "2, then the fast clock" : "the fast clock");
    end

    // the domain reset pin falls after the trigger and rises between the two pulses
    // In test mode the pin has no effect and the domain reset is what the chains left in the
    // retiming flops, so each run first loads them with the reset deasserted.
    enter_func(control);
    enter_shift();
    for (int run = 0; run < 10; run++) begin
      load_reset_deasserted(control);
      #($urandom_range(9999, 1) * scan_period / 10000.0);
      begin_run(reset_burst);
      resets = domain_resets[control];
      if (domain_reset(control) !== 1'b0)
        fail($sformatf("reset during a burst: %s_rst not deasserted at the trigger", name[control]));
      trigger = $realtime;
      scan_en = 1'b0;
      scan_in = '0;
      #($urandom_range(4000) * period[control] / 1000.0);
      set_domain_reset(control, 1'b0);
      rises_seen = rises[control];
      change = $realtime + 50.0;
      while (rises[control] == rises_seen && $realtime < change)
        #(0.05);
      #(period[control] / 4.0);
      set_domain_reset(control, 1'b1);
      #(100.0);
      expect_burst(control, trigger, "reset during a burst", pulses);
      if (domain_resets[control] != resets || domain_reset(control) !== 1'b0)
        fail($sformatf("reset during a burst: %s_rst asserted in test mode", name[control]));
      end_run(reset_burst, $sformatf("%0d fast", pulses));
      phase_delay();
      scan_en = 1'b1;
      #(3.0 * scan_period);
    end
  endtask

  // WAVEFORM
  // func, shift, one capture and shift again, printed edge by edge for the report's picture
  int tracing = -1;

  function automatic void trace(int control, string signal, logic level);
    if (tracing == control)
      $display("TRACE %s %0d %s %b", name[control], picoseconds($realtime), signal, level);
  endfunction

  always @(clk_obs) trace(0, "clk_obs", clk_obs);
  always @(clk_kal) trace(1, "clk_kal", clk_kal);
  always @(obs_clk) trace(0, "obs_clk", obs_clk);
  always @(kal_clk) trace(1, "kal_clk", kal_clk);
  always @(scan_clk) begin
    trace(0, "scan_clk", scan_clk);
    trace(1, "scan_clk", scan_clk);
  end
  always @(scan_en) begin
    trace(0, "scan_en", scan_en);
    trace(1, "scan_en", scan_en);
  end
  always @(test_mode) begin
    trace(0, "test_mode", test_mode);
    trace(1, "test_mode", test_mode);
  end

  task automatic waveform(int control);
    enter_func(control);
    @(negedge scan_clk);
    #(1.0);
    tracing = control;
    trace(control, control ? "clk_kal" : "clk_obs", control ? clk_kal : clk_obs);
    trace(control, "scan_clk", scan_clk);
    trace(control, "test_mode", test_mode);
    trace(control, "scan_en", scan_en);
    trace(control, control ? "kal_clk" : "obs_clk", control ? kal_clk : obs_clk);
    #(6.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(2.0 * scan_period);
    scan_en = 1'b0;
    #(2.0 * scan_period);
    scan_en = 1'b1;
    #(2.0 * scan_period);
    $display("TRACE %s %0d end", name[control], picoseconds($realtime));
    tracing = -1;
  endtask

  // RANDOM TRIGGERS
  // shift for a few scan cycles, drop scan_en at a random phase, and count what each controller gives
  int bursts = 0;
  int random_case [2];

  task automatic capture_burst(int control);
    real trigger;
    int  pulses;
    test_occ_sel = 1'(control);
    test_mode = 1'b1;
    #(2.0 * scan_period);
    scan_en = 1'b1;
    #(scan_period * (3 + $urandom_range(5)) + $urandom_range(9999) * scan_period / 10000.0);
    begin_run(random_case[control]);
    trigger = $realtime;
    scan_en = 1'b0;
    #(120.0 + $urandom_range(60));
    expect_burst(control, trigger, "random trigger", pulses);
    end_run(random_case[control], $sformatf("%0d fast", pulses));
    bursts++;
    #($urandom_range(9999) * scan_period / 10000.0);
    scan_en = 1'b1;
    #(scan_period * (2 + $urandom_range(3)));
  endtask

  // RESET SYNCHRONIZERS
  // assertion counted in rising edges of the domain clock after the pin falls, release after it rises
  task automatic check_reset(int which);
    int edges;
    real offset;
    string pin;
    pin = (which == 0) ? "rst_obs_n" : (which == 1) ? "rst_kal_n" : "rst_apb_n";
    offset = $urandom_range(999) / 1000.0 * ((which == 2) ? apb_period : kal_period);
    #(offset);
    case (which)
      0: rst_obs_n = 1'b0;
      1: rst_kal_n = 1'b0;
      default: rst_apb_n = 1'b0;
    endcase
    edges = 0;
    while (edges < 6 && !domain_reset(which)) begin
      domain_edge(which);
      edges++;
    end
    if (edges < 2 || edges > 3)
      fail($sformatf("%s asserted after %0d clock edges, expected 2 to 3", pin, edges));
    #(100.0);
    case (which)
      0: rst_obs_n = 1'b1;
      1: rst_kal_n = 1'b1;
      default: rst_apb_n = 1'b1;
    endcase
    edges = 0;
    while (edges < 8 && domain_reset(which)) begin
      domain_edge(which);
      edges++;
    end
    if (edges < 4 || edges > 5)
      fail($sformatf("%s released after %0d clock edges, expected 4 to 5", pin, edges));
  endtask

  function automatic bit domain_reset(int which);
    return (which == 0) ? obs_rst : (which == 1) ? kal_rst : apb_rst;
  endfunction

  task automatic domain_edge(int which);
    case (which)
      0: @(posedge obs_clk);
      1: @(posedge kal_clk);
      default: @(posedge apb_clk);
    endcase
    #(0.001);
  endtask

  // MAIN
  initial begin
    int passed;
    int failed;
    int random_changes [2];
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", obs_period))
      obs_period = 0.941;
    if ($value$plusargs("squeeze_ps=%f", squeeze))
      squeeze = squeeze / 1000.0;
    extra = $test$plusargs("extra_pulse");
    void'($urandom(seed));
    period[0] = obs_period;
    period[1] = kal_period;
    high[0] = $floor(obs_period * 500.0 + 0.5) / 1000.0;
    high[1] = $floor(kal_period * 500.0 + 0.5) / 1000.0;
    for (int control = 0; control < 2; control++)
      shortest[control] = (high[control] < period[control] - high[control]) ? high[control]
                                                                           : period[control] - high[control];
    shortest[2] = apb_period / 2.0;
    start_clocks();
    fork
      begin
        #(400_000.0);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // functional mode after the resets
    #(150.0);
    rst_obs_n = 1'b1;
    rst_kal_n = 1'b1;
    rst_apb_n = 1'b1;
    #(100.0);
    watching = 1'b1;
    for (int which = 0; which < 3; which++)
      repeat (4)
        check_reset(which);

    // mode changes at each controller
    for (int control = 0; control < 2; control++) begin
      controller_cases(control);
      waveform(control);
    end

    // two pulses per trigger, each domain
    random_case[0] = new_case(0, "random triggers", "exactly 2 fast pulses one period apart");
    random_case[1] = new_case(1, "random triggers", "exactly 2 fast pulses one period apart");
    enter_func(0);
    for (int i = 0; i < 80; i++)
      capture_burst($urandom_range(1));
    for (int select = 0; select < 2; select++)
      repeat (10)
        capture_burst(select);

    // mode changes at random phases
    random_changes[0] = new_case(0, "random mode changes", "no pulse shorter than the fast half period");
    random_changes[1] = new_case(1, "random mode changes", "no pulse shorter than the fast half period");
    begin_run(random_changes[0]);
    begin_run(random_changes[1]);
    for (int i = 0; i < 400; i++) begin
      #($urandom_range(30000) / 1000.0);
      case ($urandom_range(5))
        0: test_mode = ~test_mode;
        1: scan_en = ~scan_en;
        2: test_occ_sel = ~test_occ_sel;
        3: begin
          test_mode = ~test_mode;
          scan_en = ~scan_en;
        end
        4: begin
          scan_en = ~scan_en;
          #($urandom_range(2000) / 1000.0);
          scan_en = ~scan_en;
        end
        default: begin
          test_mode = $urandom_range(1);
          #($urandom_range(1000) / 1000.0);
          scan_en = $urandom_range(1);
        end
      endcase
    end
    end_run(random_changes[0], "400 changes");
    end_run(random_changes[1], "400 changes");

    // back to functional mode
    enter_func(0);
    clear_pulses();
    #(100.0);
    for (int control = 0; control < 2; control++)
      expect_fast_clock(control, $realtime - 100.0, "functional mode after the mode changes");
    for (int select = 0; select < 2; select++)
      repeat (5)
        capture_burst(select);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(100.0);

    report_cases(passed, failed);
    $display("Cases: %0d passed, %0d failed", passed, failed);
    $display("FIGURE occ_bursts %0d", bursts);
    $display("FIGURE occ_obs_min_pulse_ps %0d", picoseconds(least_high[0] < least_low[0] ? least_high[0] : least_low[0]));
    $display("FIGURE occ_kal_min_pulse_ps %0d", picoseconds(least_high[1] < least_low[1] ? least_high[1] : least_low[1]));
    $display("FIGURE occ_obs_burst_end_ps %0d", picoseconds(burst_end[0]));
    $display("FIGURE occ_kal_burst_end_ps %0d", picoseconds(burst_end[1]));
    $display("FIGURE apb_clk_min_pulse_ps %0d", picoseconds(least_high[2] < least_low[2] ? least_high[2] : least_low[2]));
    if (errors == 0 && failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
