// Table engine types

package engine_pkg;

  import cgnat_pkg::*;
  import h3_tables_pkg::*;

  localparam int INT_KEY_W = $bits(int_key_t);

  // Take the bank-1 internal bucket as one XOR matrix of the key. The hashes are linear, so the
  // bucket of each key bit alone is its column, and the tag hash drops out of the logic depth.
  function automatic logic [INT_KEY_W*BUCKET_W-1:0] int_bucket1_columns();
    logic [INT_KEY_W*BUCKET_W-1:0] columns;
    for (int bit_index = 0; bit_index < INT_KEY_W; bit_index++)
      columns[bit_index*BUCKET_W +: BUCKET_W] = int_bucket1(int_key_t'(INT_KEY_W'(1) << bit_index));
    return columns;
  endfunction

  localparam logic [INT_KEY_W*BUCKET_W-1:0] INT_BUCKET1_COLUMNS = int_bucket1_columns();

  function automatic logic [BUCKET_W-1:0] int_bucket1_flat(input int_key_t key);
    logic [BUCKET_W-1:0] bucket;
    bucket = '0;
    for (int bit_index = 0; bit_index < INT_KEY_W; bit_index++)
      if (key[bit_index])
        bucket = bucket ^ INT_BUCKET1_COLUMNS[bit_index*BUCKET_W +: BUCKET_W];
    return bucket;
  endfunction

  typedef enum logic [1:0] {
    SCAN_KEEP    = 2'd0,
    SCAN_REWRITE = 2'd1,
    SCAN_DELETE  = 2'd2,
    SCAN_POISON  = 2'd3
  } scan_action_t;

  // one-cycle pulses
  typedef struct packed {
    logic insert_new;
    logic insert_existing;
    logic insert_fail_port;
    logic insert_fail_slot;
    logic insert_fail_record;
    logic move_internal;
    logic move_external;
    logic host_delete;
    logic aging_delete;
    logic record_poisoned;
    logic record_corrected;
    logic free_list_lost;
    logic sweep_done;
    logic table_ready;
    logic epoch;
  } engine_events_t;

  typedef struct packed {
    logic             table_sweep;
    logic [PTR_W-1:0] poison_pointer;
    logic             poison_running;
    logic [3:0]       poison_waiting;
    logic [PTR_W-1:0] high_water;
    logic [PTR_W-1:0] bound;
    logic [PTR_W:0]   records_lost;
  } engine_status_t;

endpackage
