// Reset agent of the clk_io domain. Its own reset goes to the hub in clk_core as a
// request held until the hub answers. The domain stays in reset while the hub holds
// the block in reset, and its FIFO pointers are cleared only then, when the clk_core
// side cannot act on them.

module fec_reset_agent (
  input  logic clk,
  input  logic rst,
  input  logic hub_reset,
  output logic request,
  output logic acknowledge,
  output logic domain_reset,
  output logic hub_reset_sync
);

  logic hub_reset_meta;
  logic held_reset;

  always_ff @(posedge clk) begin
    hub_reset_meta <= hub_reset;
    hub_reset_sync <= hub_reset_meta;
  end

  always_ff @(posedge clk) begin
    request     <= rst || (request && !hub_reset_sync);
    acknowledge <= hub_reset_sync;
    held_reset  <= rst || request || hub_reset_sync;
  end

  assign domain_reset = rst || held_reset;

endmodule
