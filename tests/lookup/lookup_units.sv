// Table memories and both lookup pipelines, for timing alone

module lookup_units
  import cgnat_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // lanes
  input  logic [1:0][7:0]                 request_valid,
  input  int_lookup_req_t [7:0]           int_request,
  input  ext_lookup_req_t [7:0]           ext_request,
  output logic [1:0][7:0]                 request_ready,
  output lookup_resp_t [1:0]              response,

  // engine side
  input  logic                            sweeping,
  input  logic                            activity_map,
  output logic [1:0]                      poison_valid,
  output logic [1:0][PTR_W-1:0]           poison_pointer,
  output logic [1:0]                      corrected_valid,
  output logic [1:0][PTR_W-1:0]           corrected_pointer,
  input  logic [1:0][BUCKET_W-1:0]        int_b_bucket,
  input  logic [1:0][SLOTS-1:0]           int_b_write,
  input  int_bucket_t [1:0]               int_b_write_data,
  output int_bucket_t [1:0]               int_b_read_data,
  input  logic [1:0][BUCKET_W-1:0]        ext_b_bucket,
  input  logic [1:0][SLOTS-1:0]           ext_b_write,
  input  ext_bucket_t [1:0]               ext_b_write_data,
  output ext_bucket_t [1:0]               ext_b_read_data,
  input  logic [PTR_W-1:0]                pool_b_address,
  input  logic                            pool_b_write,
  input  logic                            pool_b_write_all_rows,
  input  logic [ECC_W+RECORD_W-1:0]       pool_b_write_data,
  output logic [ECC_W+RECORD_W-1:0]       pool_b_read_data,
  input  logic [1:0][9:0]                 activity_b_word,
  input  logic [1:0]                      activity_b_write,
  input  logic [1:0][15:0]                activity_b_write_data,
  output logic [1:0][15:0]                activity_b_read_data
);

  // Register the engine side, as the engine's own flops would drive it
  logic [1:0][BUCKET_W-1:0]  int_b_bucket_q;
  logic [1:0][SLOTS-1:0]     int_b_write_q;
  int_bucket_t [1:0]         int_b_write_data_q;
  logic [1:0][BUCKET_W-1:0]  ext_b_bucket_q;
  logic [1:0][SLOTS-1:0]     ext_b_write_q;
  ext_bucket_t [1:0]         ext_b_write_data_q;
  logic [PTR_W-1:0]          pool_b_address_q;
  logic                      pool_b_write_q;
  logic                      pool_b_write_all_rows_q;
  logic [ECC_W+RECORD_W-1:0] pool_b_write_data_q;
  logic [1:0][9:0]           activity_b_word_q;
  logic [1:0]                activity_b_write_q;
  logic [1:0][15:0]          activity_b_write_data_q;
  logic                      sweeping_q;
  logic                      activity_map_q;

  always_ff @(posedge clk) begin
    int_b_bucket_q          <= int_b_bucket;
    int_b_write_q           <= int_b_write;
    int_b_write_data_q      <= int_b_write_data;
    ext_b_bucket_q          <= ext_b_bucket;
    ext_b_write_q           <= ext_b_write;
    ext_b_write_data_q      <= ext_b_write_data;
    pool_b_address_q        <= pool_b_address;
    pool_b_write_q          <= pool_b_write;
    pool_b_write_all_rows_q <= pool_b_write_all_rows;
    pool_b_write_data_q     <= pool_b_write_data;
    activity_b_word_q       <= activity_b_word;
    activity_b_write_q      <= activity_b_write;
    activity_b_write_data_q <= activity_b_write_data;
    sweeping_q              <= sweeping;
    activity_map_q          <= activity_map;
  end

  // Register the reset, as its synchronizer would
  logic rst;

  always_ff @(posedge clk)
    rst <= reset;

  // Register the lane side, as the lanes' own flops would
  logic [1:0][7:0]       request_valid_q;
  int_lookup_req_t [7:0] int_request_q;
  ext_lookup_req_t [7:0] ext_request_q;
  logic [1:0][7:0]       request_ready_d;

  always_ff @(posedge clk) begin
    request_valid_q <= request_valid;
    int_request_q   <= int_request;
    ext_request_q   <= ext_request;
    request_ready   <= request_ready_d;
  end

  // Memories
  logic [1:0][BUCKET_W-1:0]  int_a_bucket;
  int_bucket_t [1:0]         int_a_data;
  logic [1:0][BUCKET_W-1:0]  ext_a_bucket;
  ext_bucket_t [1:0]         ext_a_data;
  logic [PTR_W-1:0]          pool_a_address;
  logic [ECC_W+RECORD_W-1:0] pool_a_data;
  logic                      activity_a_set;
  logic                      activity_a_map;
  logic [PTR_W-1:0]          activity_a_ptr;

  table_memories memories (
    .clk,
    .int_a_bucket, .int_a_data,
    .int_b_bucket          (int_b_bucket_q),
    .int_b_write           (int_b_write_q),
    .int_b_write_data      (int_b_write_data_q),
    .int_b_read_data,
    .ext_a_bucket, .ext_a_data,
    .ext_b_bucket          (ext_b_bucket_q),
    .ext_b_write           (ext_b_write_q),
    .ext_b_write_data      (ext_b_write_data_q),
    .ext_b_read_data,
    .pool_a_address, .pool_a_data,
    .pool_b_address        (pool_b_address_q),
    .pool_b_write          (pool_b_write_q),
    .pool_b_write_all_rows (pool_b_write_all_rows_q),
    .pool_b_write_data     (pool_b_write_data_q),
    .pool_b_read_data,
    .activity_a_set, .activity_a_map, .activity_a_ptr,
    .activity_b_word       (activity_b_word_q),
    .activity_b_write      (activity_b_write_q),
    .activity_b_write_data (activity_b_write_data_q),
    .activity_b_read_data
  );

  // Pipelines
  logic [1:0]            pool_slot;
  logic [1:0]            pool_read;
  logic [1:0][PTR_W-1:0] pool_read_address;
  logic [1:0]            activity_set;
  logic [1:0][PTR_W-1:0] activity_ptr;

  lookup_pipeline #(.EXTERNAL(1'b0)) internal_pipeline (
    .clk, .rst,
    .request_valid     (request_valid_q[0]),
    .int_request       (int_request_q),
    .ext_request       ('0),
    .request_ready     (request_ready_d[0]),
    .response          (response[0]),
    .sweeping          (sweeping_q),
    .bucket            (int_a_bucket),
    .bucket_data       (int_a_data),
    .pool_slot         (pool_slot[0]),
    .pool_read         (pool_read[0]),
    .pool_read_address (pool_read_address[0]),
    .pool_data         (pool_a_data),
    .activity_set      (activity_set[0]),
    .activity_ptr      (activity_ptr[0]),
    .poison_valid      (poison_valid[0]),
    .poison_pointer    (poison_pointer[0]),
    .corrected_valid   (corrected_valid[0]),
    .corrected_pointer (corrected_pointer[0])
  );

  lookup_pipeline #(.EXTERNAL(1'b1)) external_pipeline (
    .clk, .rst,
    .request_valid     (request_valid_q[1]),
    .int_request       ('0),
    .ext_request       (ext_request_q),
    .request_ready     (request_ready_d[1]),
    .response          (response[1]),
    .sweeping          (sweeping_q),
    .bucket            (ext_a_bucket),
    .bucket_data       (ext_a_data),
    .pool_slot         (pool_slot[1]),
    .pool_read         (pool_read[1]),
    .pool_read_address (pool_read_address[1]),
    .pool_data         (pool_a_data),
    .activity_set      (activity_set[1]),
    .activity_ptr      (activity_ptr[1]),
    .poison_valid      (poison_valid[1]),
    .poison_pointer    (poison_pointer[1]),
    .corrected_valid   (corrected_valid[1]),
    .corrected_pointer (corrected_pointer[1])
  );

  lookup_pool_share share (
    .clk, .rst,
    .pool_slot, .pool_read, .pool_read_address, .activity_set, .activity_ptr,
    .activity_map (activity_map_q),
    .pool_a_address, .activity_a_set, .activity_a_map, .activity_a_ptr
  );

endmodule
