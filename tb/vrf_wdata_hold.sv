// Debug write data hold check

// The path from access_wdata to the lanes' dbg_wdata is timed as a two-cycle path, so access_wdata
// must not change at the edge that starts a cycle of a debug vector write nor at the edge that
// ends it. The top bench may not reach inside the design, so make wdata-hold binds this check
// into the debug core beside tb/vrf_tb.sv, on RTL only.
// The mask partition's mw_data is not judged: a debug mask write can come in the first cycle
// after the fields are copied, so that path has one cycle.
module vrf_wdata_hold
  import vrf_pkg::*;
(
  input logic clk,
  input logic rst_q,
  input logic [LANES-1:0] debug_write_even,
  input logic [LANES-1:0] debug_write_odd,
  input logic [63:0] access_wdata
);

  logic armed = 1'b0;
  logic strobe;
  int even_cycles = 0;
  int odd_cycles = 0;

  // arm at the first reset, which clears the strobes
  always @(posedge clk) begin
    if (!rst_q) armed <= 1'b1;
  end

  assign strobe = armed & ((|debug_write_even) | (|debug_write_odd));

  // count the judged cycles
  always @(posedge clk) begin
    if (armed && (|debug_write_even)) even_cycles++;
    if (armed && (|debug_write_odd)) odd_cycles++;
  end

  final $display("access_wdata hold: checked in %0d cycles of even-bank and %0d of odd-bank debug writes",
                 even_cycles, odd_cycles);

  // judge the edges around each strobed cycle
  // A strobe is sampled at the edge that ends its cycle, so $stable there compares across the
  // edge that starts it, and the next sample across the edge that ends it. The two properties
  // make strobe |-> $stable ##1 $stable, since Verilator takes no sequence after |->.
  assert property (@(posedge clk) strobe |-> $stable(access_wdata))
    else vrf_tb.fail($sformatf("access_wdata changed at the edge that starts a debug vector write cycle (%h to %h, even %b, odd %b)",
                               $past(access_wdata), $sampled(access_wdata), $sampled(debug_write_even),
                               $sampled(debug_write_odd)));
  assert property (@(posedge clk) strobe |=> $stable(access_wdata))
    else vrf_tb.fail($sformatf("access_wdata changed at the edge that ends a debug vector write cycle (%h to %h)",
                               $past(access_wdata), $sampled(access_wdata)));

endmodule

bind vrf_debug_core vrf_wdata_hold u_wdata_hold (.*);
