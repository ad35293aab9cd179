// Pool and activity port A sharing

module lookup_pool_share
  import cgnat_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // pipelines, 0 internal and 1 external
  output logic [1:0]              pool_slot,
  input  logic [1:0]              pool_read,
  input  logic [1:0][PTR_W-1:0]   pool_read_address,
  input  logic [1:0]              activity_set,
  input  logic [1:0][PTR_W-1:0]   activity_ptr,
  input  logic                    activity_map,

  // memories
  output logic [PTR_W-1:0]        pool_a_address,
  output logic                    activity_a_set,
  output logic                    activity_a_map,
  output logic [PTR_W-1:0]        activity_a_ptr
);

  // Alternate the pool slot between the pipelines
  logic owner;

  always_ff @(posedge clk)
    if (rst)
      owner <= 1'b0;
    else
      owner <= !owner;

  assign pool_slot = owner ? 2'b10 : 2'b01;

  // Pass the owner's read address to the EBR. Each pipeline drives a flop,
  // and the address is presented whether or not a read is wanted, because a
  // read without a reader is harmless.
  assign pool_a_address = owner ? pool_read_address[1] : pool_read_address[0];

  // Pass on the activity sets. A hit leaves a pipeline a fixed time after its
  // pool slot, so the two pipelines never set a bit in the same cycle. The
  // map is taken in the cycle of the write, not the cycle of the hit, so a set
  // never lands in a map that the scanner has finished.
  always_ff @(posedge clk) begin
    activity_a_set <= !rst && activity_set != '0;
    activity_a_ptr <= activity_set[1] ? activity_ptr[1] : activity_ptr[0];
  end

  assign activity_a_map = activity_map;

endmodule
