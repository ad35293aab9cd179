// Table engine with its memories

module engine_unit
  import cgnat_pkg::*;
  import reg_pkg::*;
  import engine_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic [15:0]                         port_low,
  input  logic [15:0]                         port_high,
  input  logic [NUM_SUB_PORTS-1:0][1:0]       sub_addr_index,
  input  logic [31:0]                         epoch_length,
  input  logic [10:0]                         timeout_tcp,
  input  logic [10:0]                         timeout_udp,
  input  logic [10:0]                         timeout_icmp,

  input  logic [NUM_SUB_PORTS-1:0]            insert_valid,
  input  insert_req_t [NUM_SUB_PORTS-1:0]     insert_req,
  output logic [NUM_SUB_PORTS-1:0]            insert_ready,
  output insert_resp_t                        insert_resp,

  input  logic                                command_valid,
  input  table_command_t                      command,
  output logic                                command_ready,
  output logic                                response_valid,
  output table_response_t                     response,

  input  logic [1:0]                          poison_valid,
  input  logic [1:0][PTR_W-1:0]               poison_pointer,

  output logic                                table_sweeping,
  output logic                                activity_map,
  output engine_events_t                      events,
  output engine_status_t                      status,

  // port A, left to the lookup pipelines
  input  logic [1:0][BUCKET_W-1:0]            int_a_bucket,
  output int_bucket_t [1:0]                   int_a_data,
  input  logic [1:0][BUCKET_W-1:0]            ext_a_bucket,
  output ext_bucket_t [1:0]                   ext_a_data,
  input  logic [PTR_W-1:0]                    pool_a_address,
  output logic [ECC_W+RECORD_W-1:0]           pool_a_data,
  input  logic                                activity_a_set,
  input  logic                                activity_a_map,
  input  logic [PTR_W-1:0]                    activity_a_ptr
);

  logic [1:0][BUCKET_W-1:0]  int_b_bucket;
  logic [1:0][SLOTS-1:0]     int_b_write;
  int_bucket_t [1:0]         int_b_write_data;
  int_bucket_t [1:0]         int_b_read_data;
  logic [1:0][BUCKET_W-1:0]  ext_b_bucket;
  logic [1:0][SLOTS-1:0]     ext_b_write;
  ext_bucket_t [1:0]         ext_b_write_data;
  ext_bucket_t [1:0]         ext_b_read_data;
  logic [PTR_W-1:0]          pool_b_address;
  logic                      pool_b_write;
  logic                      pool_b_write_all_rows;
  logic [ECC_W+RECORD_W-1:0] pool_b_write_data;
  logic [ECC_W+RECORD_W-1:0] pool_b_read_data;
  logic [1:0][9:0]           activity_b_word;
  logic [1:0]                activity_b_write;
  logic [1:0][15:0]          activity_b_write_data;
  logic [1:0][15:0]          activity_b_read_data;

  table_engine engine (.*);

  table_memories memories (.*);

endmodule
