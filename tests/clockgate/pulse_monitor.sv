// Gated root pulse monitor
`timescale 1ns / 1ps

module pulse_monitor;

  // Gate outputs and pin clocks, in the order smp, core, dec
  wire [2:0] gated = {beamdemod_tb.dut.u_clkctl.u_dec_gate.gated_clk,
                      beamdemod_tb.dut.u_clkctl.u_core_gate.gated_clk,
                      beamdemod_tb.dut.u_clkctl.u_smp_gate.gated_clk};
  wire [2:0] pin = {beamdemod_tb.dut.clk_dec, beamdemod_tb.dut.clk_core, beamdemod_tb.dut.clk_smp};

  real rise_ns [3] = '{-1.0, -1.0, -1.0};
  real fall_ns [3] = '{-1.0, -1.0, -1.0};
  real shortest_high [3] = '{1.0e9, 1.0e9, 1.0e9};
  real shortest_low [3] = '{1.0e9, 1.0e9, 1.0e9};
  real longest_high [3] = '{0.0, 0.0, 0.0};
  real shortest_high_at [3];
  real shortest_low_at [3];
  int  highs [3] = '{0, 0, 0};
  int  lows [3] = '{0, 0, 0};

  // Keep every phase in plain arrays, since they are judged only once the pin period is known
  localparam int PHASES = 200000;
  real high_ns [3][PHASES];
  real low_ns [3][PHASES];

  // pin periods
  real pin_first_ns [3] = '{-1.0, -1.0, -1.0};
  real pin_last_ns [3];
  int  pin_edges [3] = '{0, 0, 0};

  function automatic void rise(int clock);
    real low;
    if (fall_ns[clock] >= 0.0) begin
      low = $realtime - fall_ns[clock];
      if (lows[clock] < PHASES) low_ns[clock][lows[clock]] = low;
      lows[clock]++;
      if (low < shortest_low[clock]) begin
        shortest_low[clock] = low;
        shortest_low_at[clock] = $realtime;
      end
    end
    rise_ns[clock] = $realtime;
  endfunction

  function automatic void fall(int clock);
    real high;
    if (rise_ns[clock] >= 0.0) begin
      high = $realtime - rise_ns[clock];
      if (highs[clock] < PHASES) high_ns[clock][highs[clock]] = high;
      highs[clock]++;
      if (high < shortest_high[clock]) begin
        shortest_high[clock] = high;
        shortest_high_at[clock] = $realtime;
      end
      if (high > longest_high[clock]) longest_high[clock] = high;
    end
    fall_ns[clock] = $realtime;
  endfunction

  function automatic void pin_rise(int clock);
    if (pin_first_ns[clock] < 0.0) pin_first_ns[clock] = $realtime;
    pin_last_ns[clock] = $realtime;
    pin_edges[clock]++;
  endfunction

  always @(posedge gated[0]) rise(0);
  always @(negedge gated[0]) fall(0);
  always @(posedge gated[1]) rise(1);
  always @(negedge gated[1]) fall(1);
  always @(posedge gated[2]) rise(2);
  always @(negedge gated[2]) fall(2);
  always @(posedge pin[0]) pin_rise(0);
  always @(posedge pin[1]) pin_rise(1);
  always @(posedge pin[2]) pin_rise(2);

  // Judge the phases against the pin period once it is known, then print a line per clock
  final begin
    string names [3] = '{"clk_smp", "clk_core", "clk_dec"};
    real period;
    real bound;
    int under;
    int closures;
    int judged;
    real longest_low;
    for (int clock = 0; clock < 3; clock++) begin
      period = pin_edges[clock] > 1 ? (pin_last_ns[clock] - pin_first_ns[clock]) / (pin_edges[clock] - 1) : 0.0;
      bound = 0.45 * period;
      under = 0;
      closures = 0;
      judged = 0;
      longest_low = 0.0;
      for (int index = 0; index < highs[clock] && index < PHASES; index++) begin
        judged++;
        if (high_ns[clock][index] < bound) under++;
      end
      for (int index = 0; index < lows[clock] && index < PHASES; index++) begin
        judged++;
        if (low_ns[clock][index] < bound) under++;
        if (low_ns[clock][index] > 1.5 * period) closures++;
        if (low_ns[clock][index] > longest_low) longest_low = low_ns[clock][index];
      end
      $display("PULSE clock %s period_ns %.4f bound_ns %.4f highs %0d lows %0d shortest_high_ns %.4f high_at_ns %.3f shortest_low_ns %.4f low_at_ns %.3f closures %0d under %0d judged %0d pin_pulses %0d longest_high_ns %.4f longest_low_ns %.3f",
               names[clock], period, bound, highs[clock], lows[clock], shortest_high[clock],
               shortest_high_at[clock], shortest_low[clock], shortest_low_at[clock], closures, under, judged,
               pin_edges[clock], longest_high[clock], longest_low);
    end
  end

endmodule
