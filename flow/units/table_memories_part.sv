// Table memories, one budget share

// Ties off the ports of every share that is not selected, so that synthesis removes its
// memories and leaves the selected share to be counted alone.

module table_memories_part
  import cgnat_pkg::*;
#(
  parameter bit INDEX    = 1'b1,
  parameter bit POOL     = 1'b1,
  parameter bit ACTIVITY = 1'b1
) (
  input  logic                          clk,

  input  logic [1:0][BUCKET_W-1:0]      int_a_bucket,
  output int_bucket_t [1:0]             int_a_data,
  input  logic [1:0][BUCKET_W-1:0]      int_b_bucket,
  input  logic [1:0][SLOTS-1:0]         int_b_write,
  input  int_bucket_t [1:0]             int_b_write_data,
  output int_bucket_t [1:0]             int_b_read_data,
  input  logic [1:0][BUCKET_W-1:0]      ext_a_bucket,
  output ext_bucket_t [1:0]             ext_a_data,
  input  logic [1:0][BUCKET_W-1:0]      ext_b_bucket,
  input  logic [1:0][SLOTS-1:0]         ext_b_write,
  input  ext_bucket_t [1:0]             ext_b_write_data,
  output ext_bucket_t [1:0]             ext_b_read_data,

  input  logic [PTR_W-1:0]              pool_a_address,
  output logic [ECC_W+RECORD_W-1:0]     pool_a_data,
  input  logic [PTR_W-1:0]              pool_b_address,
  input  logic                          pool_b_write,
  input  logic                          pool_b_write_all_rows,
  input  logic [ECC_W+RECORD_W-1:0]     pool_b_write_data,
  output logic [ECC_W+RECORD_W-1:0]     pool_b_read_data,

  input  logic                          activity_a_set,
  input  logic                          activity_a_map,
  input  logic [PTR_W-1:0]              activity_a_ptr,
  input  logic [1:0][9:0]               activity_b_word,
  input  logic [1:0]                    activity_b_write,
  input  logic [1:0][15:0]              activity_b_write_data,
  output logic [1:0][15:0]              activity_b_read_data
);

  int_bucket_t [1:0]         int_a_read;
  int_bucket_t [1:0]         int_b_read;
  ext_bucket_t [1:0]         ext_a_read;
  ext_bucket_t [1:0]         ext_b_read;
  logic [ECC_W+RECORD_W-1:0] pool_a_read;
  logic [ECC_W+RECORD_W-1:0] pool_b_read;
  logic [1:0][15:0]          activity_b_read;

  table_memories memories (
    .clk,
    .int_a_bucket          (INDEX ? int_a_bucket : '0),
    .int_a_data            (int_a_read),
    .int_b_bucket          (INDEX ? int_b_bucket : '0),
    .int_b_write           (INDEX ? int_b_write : '0),
    .int_b_write_data      (INDEX ? int_b_write_data : '0),
    .int_b_read_data       (int_b_read),
    .ext_a_bucket          (INDEX ? ext_a_bucket : '0),
    .ext_a_data            (ext_a_read),
    .ext_b_bucket          (INDEX ? ext_b_bucket : '0),
    .ext_b_write           (INDEX ? ext_b_write : '0),
    .ext_b_write_data      (INDEX ? ext_b_write_data : '0),
    .ext_b_read_data       (ext_b_read),
    .pool_a_address        (POOL ? pool_a_address : '0),
    .pool_a_data           (pool_a_read),
    .pool_b_address        (POOL ? pool_b_address : '0),
    .pool_b_write          (POOL ? pool_b_write : 1'b0),
    .pool_b_write_all_rows (POOL ? pool_b_write_all_rows : 1'b0),
    .pool_b_write_data     (POOL ? pool_b_write_data : '0),
    .pool_b_read_data      (pool_b_read),
    .activity_a_set        (ACTIVITY ? activity_a_set : 1'b0),
    .activity_a_map        (ACTIVITY ? activity_a_map : 1'b0),
    .activity_a_ptr        (ACTIVITY ? activity_a_ptr : '0),
    .activity_b_word       (ACTIVITY ? activity_b_word : '0),
    .activity_b_write      (ACTIVITY ? activity_b_write : '0),
    .activity_b_write_data (ACTIVITY ? activity_b_write_data : '0),
    .activity_b_read_data  (activity_b_read)
  );

  assign int_a_data           = INDEX ? int_a_read : '0;
  assign int_b_read_data      = INDEX ? int_b_read : '0;
  assign ext_a_data           = INDEX ? ext_a_read : '0;
  assign ext_b_read_data      = INDEX ? ext_b_read : '0;
  assign pool_a_data          = POOL ? pool_a_read : '0;
  assign pool_b_read_data     = POOL ? pool_b_read : '0;
  assign activity_b_read_data = ACTIVITY ? activity_b_read : '0;

endmodule
