// SRAM pin watch bench

`timescale 1ns / 1ps

// register port state, set by the bench top
package ram_watch_pkg;
  logic plan_read_open = 1'b0;
endpackage

// Watch one 256x32 macro at its pins. The binding is by cell name, so it holds in the RTL and in a flat
// netlist alike, and the instance is told apart by its path.
module ram_watch (
  input logic clk0,
  input logic csb0,
  input logic web0,
  input logic clk1,
  input logic csb1
);

  localparam int LOAD_WORDS = 7;
  localparam int WRITE_SPACING = 2;

  string path;
  logic weights;
  logic plan;

  initial begin
    path = $sformatf("%m");
    weights = 1'b0;
    plan = 1'b0;
    for (int index = 0; index + 5 <= path.len(); index++) begin
      if (path.substr(index, index + 4) == "u_wgt") weights = 1'b1;
      if (index + 6 <= path.len() && path.substr(index, index + 5) == "u_plan") plan = 1'b1;
    end
  end

  // failures and progress
  int failures = 0;
  int checks = 0;

  function automatic void judge(logic condition, string message);
    checks++;
    if (checks == 1) $display("[%9.3f us] ram watch: first check at %s", $realtime / 1000.0, path);
    if (!condition) begin
      failures++;
      if (failures == 1) $display("BENCH FAIL: %s: %s", path, message);
      if (failures <= 10) $error("ram watch: %s: %s", path, message);
    end
  endfunction

  // report the tally while the bench runs
  initial begin
    int reported;
    reported = 0;
    forever begin
      #20000.0;
      if (checks != reported) $display("[%9.3f us] ram watch: %0d checks at %s, %0d failures", $realtime / 1000.0,
                                       checks, path, failures);
      reported = checks;
    end
  end

  // Judge only after reset has deselected port 0 once, since the pins are unknown before. Both ports run on
  // clk_core_gated, so port 1 is sampled on clk0.
  logic armed = 1'b0;
  int edges = 0;
  int selected_run = 0;
  int last_write = -100;

  always @(posedge clk0) begin
    edges++;
    if (armed) begin

      // The combiner reads a burst's seven weight words in a row, and the port idles between loads.
      if (weights) begin
        selected_run = csb1 ? 0 : selected_run + 1;
        if (selected_run > LOAD_WORDS) begin
          judge(1'b0, $sformatf("read port 1 selected for %0d cycles in a row, a load takes %0d", selected_run,
                                LOAD_WORDS));
          selected_run = 0;
        end else if (selected_run == LOAD_WORDS) begin
          judge(1'b1, "");
        end
      end

      // Port 0 reads the plan RAM only for a plan read that waits at the register port or was just cut.
      if (plan && !csb0 && web0) begin
        judge(ram_watch_pkg::plan_read_open, "port 0 read with no plan read at the register port");
      end

      // A write grant locks descriptor fetches for three cycles, so a fetch read comes two edges after the
      // second word's write at the earliest.
      if (plan) begin
        if (!csb0 && !web0) last_write = edges;
        if (!csb1) begin
          judge(edges - last_write >= WRITE_SPACING,
                $sformatf("fetch read %0d edge after a descriptor write, at least %0d expected", edges - last_write,
                          WRITE_SPACING));
        end
      end
    end
    if (csb0) armed = 1'b1;
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 ram_watch watch (
  .clk0 (clk0),
  .csb0 (csb0),
  .web0 (web0),
  .clk1 (clk1),
  .csb1 (csb1)
);

module ram_watch_tb;

  beamdemod_tb bench ();

  // A clk_ctl reset can cut a plan read whose request is already in the core's synchronizer, and the core then
  // makes the read within four clk_core cycles
  logic plan_read_cut = 1'b0;

  always @(negedge bench.rst_ctl_n) begin
    if (bench.reg_req && !bench.reg_we && bench.reg_addr[15:8] == 8'h02) begin
      plan_read_cut = 1'b1;
      #100.0;
      plan_read_cut = 1'b0;
    end
  end

  always_comb ram_watch_pkg::plan_read_open = (bench.reg_req && !bench.reg_we && bench.reg_addr[15:8] == 8'h02)
                                              || plan_read_cut;

endmodule
