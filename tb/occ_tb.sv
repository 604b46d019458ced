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
    .obs_clk      (obs_clk),
    .kal_clk      (kal_clk),
    .apb_clk      (apb_clk),
    .obs_rst      (obs_rst),
    .kal_rst      (kal_rst),
    .apb_rst      (apb_rst)
  );

  int  seed = 1;
  int  errors = 0;
  real obs_period = 0.941;
  real kal_period = 1.25;
  real apb_period = 10.0;
  real scan_period = 10.0;
  real obs_high;
  real obs_low;
  real obs_shortest;                      // fast half period, the shortest legal pulse
  real kal_shortest;
  real apb_shortest;
  real tolerance = 0.0005;                // below the 1 ps resolution

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // CLOCKS
  task automatic start_clocks();
    real obs_phase = $urandom_range(999) * obs_period / 1000.0;
    real kal_phase = $urandom_range(999) * kal_period / 1000.0;
    real apb_phase = $urandom_range(999) * apb_period / 1000.0;
    real scan_phase = $urandom_range(999) * scan_period / 1000.0;
    obs_high = $floor(obs_period * 500.0 + 0.5) / 1000.0;
    obs_low = obs_period - obs_high;
    fork
      begin
        #(obs_phase);
        forever begin
          #(obs_low) clk_obs = 1'b1;
          #(obs_high) clk_obs = 1'b0;
        end
      end
      begin
        #(kal_phase);
        forever begin
          #(kal_period / 2.0) clk_kal = 1'b1;
          #(kal_period / 2.0) clk_kal = 1'b0;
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

  // PULSE MONITORS
  bit  watching = 1'b0;
  real obs_edge = 0.0;
  real kal_edge = 0.0;
  real apb_edge = 0.0;
  real obs_least = 1.0e9;
  real kal_least = 1.0e9;
  real apb_least = 1.0e9;
  real width_obs;
  real width_kal;
  real width_apb;
  int  obs_rises = 0;
  int  kal_rises = 0;
  real obs_rise_time [$];
  real kal_rise_time [$];
  real obs_fall_time [$];
  real kal_fall_time [$];

  always @(obs_clk) begin
    if (watching) begin
      width_obs = $realtime - obs_edge;
      if (width_obs < obs_least)
        obs_least = width_obs;
      if (width_obs < obs_shortest - tolerance)
        fail($sformatf("obs_clk %s pulse of %0.4f ns", obs_clk ? "low" : "high", width_obs));
    end
    obs_edge = $realtime;
    if (obs_clk) begin
      obs_rises++;
      obs_rise_time.push_back($realtime);
    end else begin
      obs_fall_time.push_back($realtime);
    end
  end

  always @(kal_clk) begin
    if (watching) begin
      width_kal = $realtime - kal_edge;
      if (width_kal < kal_least)
        kal_least = width_kal;
      if (width_kal < kal_shortest - tolerance)
        fail($sformatf("kal_clk %s pulse of %0.4f ns", kal_clk ? "low" : "high", width_kal));
    end
    kal_edge = $realtime;
    if (kal_clk) begin
      kal_rises++;
      kal_rise_time.push_back($realtime);
    end else begin
      kal_fall_time.push_back($realtime);
    end
  end

  always @(apb_clk) begin
    if (watching) begin
      width_apb = $realtime - apb_edge;
      if (width_apb < apb_least)
        apb_least = width_apb;
      if (width_apb < apb_shortest - tolerance)
        fail($sformatf("apb_clk %s pulse of %0.4f ns", apb_clk ? "low" : "high", width_apb));
    end
    apb_edge = $realtime;
  end

  task automatic clear_edges();
    obs_rise_time.delete();
    kal_rise_time.delete();
    obs_fall_time.delete();
    kal_fall_time.delete();
  endtask

  // FUNCTIONAL MODE
  // the outputs follow the fast clocks edge for edge
  task automatic check_functional(string what);
    int expected;
    clear_edges();
    #(200.0);
    expected = int'($floor(200.0 / obs_period));
    if (obs_rise_time.size() < expected || obs_rise_time.size() > expected + 1)
      fail($sformatf("%s: %0d obs_clk pulses in 200 ns", what, obs_rise_time.size()));
    expected = int'($floor(200.0 / kal_period));
    if (kal_rise_time.size() < expected || kal_rise_time.size() > expected + 1)
      fail($sformatf("%s: %0d kal_clk pulses in 200 ns", what, kal_rise_time.size()));
    for (int i = 1; i < obs_rise_time.size(); i++)
      if (obs_rise_time[i] - obs_rise_time[i - 1] > obs_period + tolerance)
        fail($sformatf("%s: obs_clk period of %0.4f ns", what, obs_rise_time[i] - obs_rise_time[i - 1]));
    for (int i = 1; i < kal_rise_time.size(); i++)
      if (kal_rise_time[i] - kal_rise_time[i - 1] > kal_period + tolerance)
        fail($sformatf("%s: kal_clk period of %0.4f ns", what, kal_rise_time[i] - kal_rise_time[i - 1]));
  endtask

  // CAPTURE BURSTS
  // shift for a few scan cycles, drop scan_en at a random phase, and count what each controller gives
  int bursts = 0;

  task automatic capture_burst(bit select);
    real fall_time;
    int  obs_count;
    int  kal_count;
    test_occ_sel = select;
    test_mode = 1'b1;
    #(2.0 * scan_period);
    scan_en = 1'b1;
    #(scan_period * (3 + $urandom_range(5)) + $urandom_range(9999) * scan_period / 10000.0);
    clear_edges();
    fall_time = $realtime;
    scan_en = 1'b0;
    #(120.0 + $urandom_range(60));
    obs_count = obs_rise_time.size();
    kal_count = kal_rise_time.size();
    if (select == 1'b0) begin
      check_pair("obs_clk", obs_rise_time, obs_fall_time, obs_period, obs_high, fall_time);
      if (kal_count != 0)
        fail($sformatf("kal_clk gave %0d pulses in a capture of the observation domain", kal_count));
    end else begin
      check_pair("kal_clk", kal_rise_time, kal_fall_time, kal_period, kal_period / 2.0, fall_time);
      if (obs_count != 0)
        fail($sformatf("obs_clk gave %0d pulses in a capture of the engine domain", obs_count));
    end
    bursts++;
    #($urandom_range(9999) * scan_period / 10000.0);
    scan_en = 1'b1;
    #(scan_period * (2 + $urandom_range(3)));
  endtask

  task automatic check_pair(string name, real rises [$], real falls [$], real period, real high, real fall_time);
    if (rises.size() != 2) begin
      fail($sformatf("%s gave %0d pulses after scan_en fell, expected 2", name, rises.size()));
      return;
    end
    if (falls.size() < 2) begin
      fail($sformatf("%s: burst pulses never ended", name));
      return;
    end
    if (rises[1] - rises[0] > period + tolerance || rises[1] - rises[0] < period - tolerance)
      fail($sformatf("%s burst pulses %0.4f ns apart, the functional period is %0.4f ns", name,
                     rises[1] - rises[0], period));
    for (int i = 0; i < 2; i++)
      if (falls[falls.size() - 2 + i] - rises[i] > high + tolerance
          || falls[falls.size() - 2 + i] - rises[i] < high - tolerance)
        fail($sformatf("%s burst pulse %0d is %0.4f ns high, expected %0.4f ns", name, i,
                       falls[falls.size() - 2 + i] - rises[i], high));
    if (rises[0] - fall_time > 40.0 * period)
      fail($sformatf("%s burst starts %0.2f ns after scan_en fell", name, rises[0] - fall_time));
  endtask

  // RESET SYNCHRONIZERS
  // assertion counted in rising edges of the domain clock after the pin falls, release after it rises
  task automatic check_reset(int which);
    int edges;
    real offset;
    string name;
    name = (which == 0) ? "rst_obs_n" : (which == 1) ? "rst_kal_n" : "rst_apb_n";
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
      fail($sformatf("%s asserted after %0d clock edges, expected 2 to 3", name, edges));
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
      fail($sformatf("%s released after %0d clock edges, expected 4 to 5", name, edges));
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
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", obs_period))
      obs_period = 0.941;
    void'($urandom(seed));
    start_clocks();
    obs_shortest = (obs_high < obs_low) ? obs_high : obs_low;
    kal_shortest = kal_period / 2.0;
    apb_shortest = apb_period / 2.0;
    fork
      begin
        #(200_000.0);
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
    check_functional("functional mode");
    for (int which = 0; which < 3; which++)
      repeat (4)
        check_reset(which);

    // two pulses per trigger, each domain
    for (int i = 0; i < 80; i++)
      capture_burst(1'($urandom_range(1)));
    for (int select = 0; select < 2; select++)
      repeat (10)
        capture_burst(1'(select));

    // mode changes at random phases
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

    // back to functional mode
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(100.0);
    check_functional("functional mode after the mode changes");
    for (int select = 0; select < 2; select++)
      repeat (5)
        capture_burst(1'(select));
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(100.0);

    $display("FIGURE occ_bursts %0d", bursts);
    $display("FIGURE occ_obs_min_pulse_ps %0.0f", obs_least * 1000.0);
    $display("FIGURE occ_kal_min_pulse_ps %0.0f", kal_least * 1000.0);
    $display("FIGURE apb_clk_min_pulse_ps %0.0f", apb_least * 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
