// Bound into the bench's north neighbour by scripts/power_up_probe.py (RTL
// only). On each rising axil_clk edge it prints one PROBE line when the
// neighbour's transfer counts have changed at that edge, and one when the
// column slice's reset synchronizer output rst is first seen high. Edges are
// counted from time zero; the bench holds south_axil_reset_n low from time
// zero, so edge 1 is A0 of the interface document's reset sequence. With
// POWER_UP_PROBE_NETLIST defined (a flat netlist) the rst line is left out.
module power_up_probe (
  input logic axil_clk,
  input logic reset_n,
  input int   write_count,
  input int   read_count
);
  int edges = 0;
  int last_write = 0;
  int last_read = 0;
  bit rst_seen = 0;
  always @(posedge axil_clk) begin
    edges++;
    #0.1;
    if (write_count != last_write || read_count != last_read)
      $display("PROBE transfer edge %0d write_count %0d read_count %0d north_reset_n %b",
               edges, write_count, read_count, reset_n);
`ifndef POWER_UP_PROBE_NETLIST
    if (!rst_seen && motion_estimator_tb.dut.u_column_slice.rst === 1'b1) begin
      rst_seen = 1;
      $display("PROBE rst edge %0d", edges);
    end
`endif
    last_write = write_count;
    last_read = read_count;
  end
endmodule

bind north_neighbour power_up_probe u_power_up_probe (
  .axil_clk(axil_clk),
  .reset_n(reset_n),
  .write_count(write_count),
  .read_count(read_count)
);
