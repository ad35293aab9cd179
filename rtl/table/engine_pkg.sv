// Table engine types

package engine_pkg;

  import cgnat_pkg::*;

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
  } engine_status_t;

endpackage
