// Binding table engine

module table_engine
  import cgnat_pkg::*;
  import h3_tables_pkg::*;
  import reg_pkg::*;
  import engine_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // configuration
  input  logic [15:0]                         port_low,
  input  logic [15:0]                         port_high,
  input  logic [NUM_SUB_PORTS-1:0][1:0]       sub_addr_index,
  input  logic [31:0]                         epoch_length,
  input  logic [10:0]                         timeout_tcp,
  input  logic [10:0]                         timeout_udp,
  input  logic [10:0]                         timeout_icmp,

  // lane inserts
  input  logic [NUM_SUB_PORTS-1:0]            insert_valid,
  input  insert_req_t [NUM_SUB_PORTS-1:0]     insert_req,
  output logic [NUM_SUB_PORTS-1:0]            insert_ready,
  output insert_resp_t                        insert_resp,

  // host commands
  input  logic                                command_valid,
  input  table_command_t                      command,
  output logic                                command_ready,
  output logic                                response_valid,
  output table_response_t                     response,

  // uncorrectable records seen by the lookup pipelines
  input  logic [1:0]                          poison_valid,
  input  logic [1:0][PTR_W-1:0]               poison_pointer,

  output logic                                table_sweeping,
  output logic                                activity_map,
  output engine_events_t                      events,
  output engine_status_t                      status,

  // index port B
  output logic [1:0][BUCKET_W-1:0]            int_b_bucket,
  output logic [1:0][SLOTS-1:0]               int_b_write,
  output int_bucket_t [1:0]                   int_b_write_data,
  input  int_bucket_t [1:0]                   int_b_read_data,
  output logic [1:0][BUCKET_W-1:0]            ext_b_bucket,
  output logic [1:0][SLOTS-1:0]               ext_b_write,
  output ext_bucket_t [1:0]                   ext_b_write_data,
  input  ext_bucket_t [1:0]                   ext_b_read_data,

  // pool port B
  output logic [PTR_W-1:0]                    pool_b_address,
  output logic                                pool_b_write,
  output logic                                pool_b_write_all_rows,
  output logic [ECC_W+RECORD_W-1:0]           pool_b_write_data,
  input  logic [ECC_W+RECORD_W-1:0]           pool_b_read_data,

  // activity maps port B
  output logic [1:0][9:0]                     activity_b_word,
  output logic [1:0]                          activity_b_write,
  output logic [1:0][15:0]                    activity_b_write_data,
  input  logic [1:0][15:0]                    activity_b_read_data
);

  localparam logic [PTR_W-1:0] NULL_PTR      = '1;
  localparam int               SWEEP_ROWS    = 2 * 1024;
  localparam int               POOL_WORDS    = 1024;
  localparam int               ACTIVITY_WORDS = 768;
  localparam int               POISON_DEPTH  = 16;
  localparam int               SWEEP_BURST   = 8;

  typedef enum logic [3:0] {
    OP_INSERT,
    OP_DELETE_POINTER,
    OP_DELETE_KEY,
    OP_FIND_INT,
    OP_FIND_EXT,
    OP_READ_RECORD,
    OP_READ_INT_SLOT,
    OP_READ_EXT_SLOT,
    OP_FLIP,
    OP_SCAN,
    OP_POISON,
    OP_SWEEP_ROW,
    OP_SWEEP_END,
    OP_NONE
  } op_t;

  typedef enum logic [5:0] {
    S_RESET_SWEEP,
    S_IDLE,
    S_HASH,
    S_MATCH,
    S_CHECK,
    S_COMPARE,
    S_NEW,
    S_EXT_DATA,
    S_PLAN_INT,
    S_PLAN_EXT,
    S_RECORD,
    S_MOVE_EXT,
    S_MOVE_INT,
    S_COMMIT,
    S_VICTIM,
    S_RELEASE_WAIT,
    S_FAIL_RELEASE,
    S_DEL_START,
    S_DEL_READ,
    S_DEL_RECORD,
    S_DEL_HASH,
    S_DEL_CLEAR,
    S_DEL_FINISH,
    S_SCAN_READ,
    S_SCAN_DATA,
    S_SCAN_DECIDE,
    S_POISON_READ,
    S_POISON_DATA,
    S_ROW_READ,
    S_ROW_RELEASE,
    S_SWEEP_END,
    S_EXT_FIND_HASH,
    S_EXT_FIND_MATCH,
    S_SLOT_READ,
    S_SLOT_DATA,
    S_SLOT_ANSWER,
    S_RECORD_READ,
    S_RECORD_DATA,
    S_FLIP_WRITE,
    S_RESPOND
  } state_t;

  // Compare a record's keys with a request
  function automatic logic record_int_equal(input record_t record, input int_key_t key);
    return record.int_addr == key.addr && record.int_port == key.port && record.proto == key.proto;
  endfunction

  function automatic logic record_ext_equal(input record_t record, input ext_key_t key);
    return record.ext_index == key.addr_index && record.ext_port == key.port && record.proto == key.proto;
  endfunction

  function automatic int_key_t int_key_of(input record_t record);
    int_key_t key;
    key.addr  = record.int_addr;
    key.port  = record.int_port;
    key.proto = record.proto;
    return key;
  endfunction

  function automatic ext_key_t ext_key_of(input record_t record);
    ext_key_t key;
    key.addr_index = record.ext_index;
    key.port       = record.ext_port;
    key.proto      = record.proto;
    return key;
  endfunction

  function automatic logic [2:0] lowest_index(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      if (bits[bit_index])
        index = 3'(bit_index);
    return index;
  endfunction

  (* fsm_encoding = "one-hot" *) state_t state;
  op_t    op;
  logic [2:0] wait_count;
  logic       release_to_row;
  logic       link_checking;

  // ---------------------------------------------------------------- memory read registers

  int_bucket_t [1:0] int_read;
  ext_bucket_t [1:0] ext_read;
  logic [1:0][15:0]  activity_read;
  logic [ECC_W+RECORD_W-1:0] pool_raw;

  always_ff @(posedge clk) begin
    int_read      <= int_b_read_data;
    ext_read      <= ext_b_read_data;
    activity_read <= activity_b_read_data;
    pool_raw      <= pool_b_read_data;
  end

  // Flatten the buckets read, slot s of bank b at 4b + s
  logic [2*SLOTS*36-1:0] int_read_flat;
  logic [2*SLOTS*36-1:0] ext_read_flat;

  assign int_read_flat = int_read;
  assign ext_read_flat = ext_read;

  // Encode the record to write, decode the record read
  record_t                   record_out;
  logic [ECC_W-1:0]          check_adjust;
  logic [ECC_W+RECORD_W-1:0] encoded_out;
  logic [RECORD_W-1:0]       decoded_bits;
  logic                      decoded_corrected;
  logic                      decoded_uncorrectable;
  record_t                   decoded;

  secded #(.DECODE_LATENCY(1)) codec (
    .clk,
    .encode_data          (record_out),
    .encode_word          (encoded_out),
    .decode_word          (pool_b_read_data),
    .decode_data          (decoded_bits),
    .decode_corrected     (decoded_corrected),
    .decode_uncorrectable (decoded_uncorrectable)
  );

  assign decoded = record_t'(decoded_bits);


  // ---------------------------------------------------------------- port B drive

  logic [1:0][BUCKET_W-1:0] int_address;
  logic [1:0][SLOTS-1:0]    int_write;
  logic [35:0]              int_data;
  logic [1:0][BUCKET_W-1:0] ext_address;
  logic [1:0][SLOTS-1:0]    ext_write;
  logic [35:0]              ext_data;
  logic [PTR_W-1:0]         pool_address;
  logic                     pool_write;
  logic                     pool_all_rows;
  logic [1:0][9:0]          activity_word;
  logic [1:0]               activity_write;
  logic                     activity_marking;
  logic [15:0]              activity_mark_word;
  logic                     int_planning;
  logic                     ext_planning;

  logic                     int_plan_read_valid;
  logic                     int_plan_read_bank;
  logic [BUCKET_W-1:0]      int_plan_read_bucket;
  logic                     ext_plan_read_valid;
  logic                     ext_plan_read_bank;
  logic [BUCKET_W-1:0]      ext_plan_read_bucket;

  // The planners issue their own reads, the rest comes from registers
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      int_b_bucket[bank]     = int_planning ? int_plan_read_bucket : int_address[bank];
      ext_b_bucket[bank]     = ext_planning ? ext_plan_read_bucket : ext_address[bank];
      int_b_write[bank]      = int_write[bank];
      ext_b_write[bank]      = ext_write[bank];
      int_b_write_data[bank] = {SLOTS{int_data}};
      ext_b_write_data[bank] = {SLOTS{ext_data}};
    end
  end

  // Make each pool write a cycle after it is asked for, from registers, so the encoder does not
  // drive the block RAM inputs across the device. The write takes port B from a read for that
  // cycle, and a read issued just after a write waits one more cycle for its data.
  logic                      pool_writing;
  logic [PTR_W-1:0]          pool_write_address;
  logic                      pool_writing_all_rows;
  logic [ECC_W+RECORD_W-1:0] pool_write_word;

  always_ff @(posedge clk) begin
    pool_writing          <= pool_write;
    pool_write_address    <= pool_address;
    pool_writing_all_rows <= pool_all_rows;
    pool_write_word       <= {encoded_out[ECC_W+RECORD_W-1:RECORD_W] ^ check_adjust,
                              encoded_out[RECORD_W-1:0]};
  end

  assign pool_b_address        = pool_writing ? pool_write_address : pool_address;
  assign pool_b_write          = pool_writing;
  assign pool_b_write_all_rows = pool_writing_all_rows;
  assign pool_b_write_data     = pool_write_word;
  assign activity_b_word       = activity_word;
  assign activity_b_write      = activity_write;
  assign activity_b_write_data = activity_marking ? {activity_mark_word, activity_mark_word} : '0;

  // ---------------------------------------------------------------- request registers

  int_key_t          key;
  ext_key_t          ext_key;
  logic [1:0]        sub_port;
  logic [1:0]        ext_index;
  logic [2:0]        lane;
  logic [3:0]        desc;
  logic              from_host;
  logic [PTR_W-1:0]  pointer;
  logic              location_bank;
  logic [BUCKET_W-1:0] location_bucket;
  logic [1:0]        location_slot;
  logic [89:0]       flip;
  record_t           record;
  logic [1:0][BUCKET_W-1:0] candidate_bucket;
  int_bucket_t [1:0] candidate_int;
  ext_bucket_t [1:0] candidate_ext;
  logic [7:0]        hit_slots;
  logic [7:0][PTR_W-1:0] hit_pointers;
  logic [PTR_W-1:0]  match_pointer;

  // Compare the decoded record with the held keys in byte groups, one cycle ahead of its use
  record_t    checked;
  logic       checked_corrected;
  logic       checked_uncorrectable;
  logic [6:0] int_key_group;
  logic [2:0] ext_key_group;
  logic [55:0] int_record_key;
  logic [55:0] int_held_key;
  logic [23:0] ext_record_key;
  logic [23:0] ext_held_key;

  assign int_record_key = 56'({decoded.int_addr, decoded.int_port, decoded.proto});
  assign int_held_key   = 56'({key.addr, key.port, key.proto});
  assign ext_record_key = 24'({decoded.ext_index, decoded.ext_port, decoded.proto});
  assign ext_held_key   = 24'({ext_key.addr_index, ext_key.port, ext_key.proto});

  always_ff @(posedge clk) begin
    checked               <= decoded;
    checked_corrected     <= decoded_corrected;
    checked_uncorrectable <= decoded_uncorrectable;
    for (int group = 0; group < 7; group++)
      int_key_group[group] <= int_record_key[group*8 +: 8] == int_held_key[group*8 +: 8];
    for (int group = 0; group < 3; group++)
      ext_key_group[group] <= ext_record_key[group*8 +: 8] == ext_held_key[group*8 +: 8];
  end

  // Register the whole decision a cycle later still, which keeps it off the state logic
  logic record_matched;

  always_ff @(posedge clk)
    record_matched <= !checked_uncorrectable && checked.valid &&
                      (op == OP_FIND_EXT ? &ext_key_group : &int_key_group);

  // ---------------------------------------------------------------- allocation state

  logic [PTR_W-1:0]  free_head;
  logic [PTR_W-1:0]  free_next;
  logic [PTR_W:0]    free_length;
  logic [PTR_W:0]    records_lost;
  logic              free_next_known;
  logic              prefetching;
  logic [PTR_W:0]    high_water_count;
  logic [PTR_W-1:0]  high_water;
  logic [PTR_W-1:0]  bound;
  logic [15:0]       operations;

  assign high_water = high_water_count[PTR_W-1:0];

  // Register the out-of-records and link-prefetch checks. The free-list head, its link and the
  // high-water count settle well before an insert reaches S_HASH.
  logic records_exhausted;
  logic link_unknown;

  always_ff @(posedge clk) begin
    records_exhausted <= free_head == NULL_PTR && high_water_count == (PTR_W+1)'(NUM_RECORDS);
    link_unknown      <= !free_next_known && free_head != NULL_PTR;
  end

  // Quarantine, released at most one per operation, 64 operations after entry
  logic [PTR_W-1:0]  quarantine_pointer [QUARANTINE];
  logic [15:0]       quarantine_entered [QUARANTINE];
  logic [5:0]        quarantine_head;
  logic [6:0]        quarantine_count;
  logic [PTR_W-1:0]  quarantine_head_pointer;
  logic [15:0]       quarantine_head_entered;
  logic              quarantine_due;
  logic              quarantine_full;
  logic              quarantine_push;
  logic [PTR_W-1:0]  quarantine_push_pointer;

  // Register the release decision in two steps. The head and the count settle at least two cycles
  // and the operation count one cycle before an operation looks at them. The count is taken with
  // the head's entry time, so an entry pushed into an empty quarantine is never due at once.
  logic quarantine_waiting;

  assign quarantine_full = quarantine_count == 7'(QUARANTINE);

  always_ff @(posedge clk) begin
    quarantine_head_pointer <= quarantine_pointer[quarantine_head];
    quarantine_head_entered <= quarantine_entered[quarantine_head];
    quarantine_waiting      <= quarantine_count != 0;
    quarantine_due          <= quarantine_waiting &&
                               16'(operations - quarantine_head_entered) >= 16'(QUARANTINE);
  end

  always_ff @(posedge clk)
    if (quarantine_push)
      quarantine_pointer[6'(quarantine_head + 6'(quarantine_count))] <= quarantine_push_pointer;

  always_ff @(posedge clk)
    if (quarantine_push)
      quarantine_entered[6'(quarantine_head + 6'(quarantine_count))] <= operations;

  // ---------------------------------------------------------------- port allocator

  logic        allocator_ready;
  logic        check_start;
  logic        check_done;
  logic        check_found;
  logic        check_kept;
  logic [15:0] check_port;
  logic [4:0]  check_probes;
  logic        claim;
  logic        release_start;
  logic [1:0]  release_address;
  logic [15:0] release_port;
  logic        release_done;
  logic [15:0] port_lfsr;

  port_allocator allocator (
    .clk,
    .rst,
    .range_low       (port_low),
    .range_high      (port_high),
    .ready           (allocator_ready),
    .check_start     (check_start),
    .check_address   (ext_index),
    .check_preferred (key.port),
    .check_done      (check_done),
    .check_found     (check_found),
    .check_kept      (check_kept),
    .check_port      (check_port),
    .check_probes    (check_probes),
    .claim           (claim),
    .release_start   (release_start),
    .release_address (release_address),
    .release_port    (release_port),
    .release_done    (release_done),
    .lfsr_state      (port_lfsr)
  );

  // Hold the check result until the insert wants it
  logic        allocation_done;
  logic        allocation_found;
  logic [15:0] allocation_port;

  always_ff @(posedge clk) begin
    if (rst || check_start) begin
      allocation_done <= 1'b0;
    end else if (check_done) begin
      allocation_done  <= 1'b1;
      allocation_found <= check_found;
      allocation_port  <= check_port;
    end
  end

  // Hash the held keys one cycle after they are loaded. An insert hashes the external key of the
  // port that the allocator offers, which is held from the cycle before allocation_done rises.
  logic [1:0][BUCKET_W-1:0] key_bucket;
  logic [TAG_W-1:0]         key_tag;
  logic [1:0][BUCKET_W-1:0] ext_key_bucket;
  ext_key_t                 ext_hash_key;

  assign ext_hash_key = op == OP_INSERT ? ext_key_t'({ext_index, check_port, key.proto}) : ext_key;

  always_ff @(posedge clk) begin
    key_bucket[0]     <= int_bucket0(key);
    key_bucket[1]     <= int_bucket1_flat(key);
    key_tag           <= int_tag(key);
    ext_key_bucket[0] <= ext_bucket(1'b0, ext_hash_key);
    ext_key_bucket[1] <= ext_bucket(1'b1, ext_hash_key);
  end

  // ---------------------------------------------------------------- path planners

  logic        int_plan_start;
  logic        int_plan_done;
  logic        int_plan_success;
  logic [4:0]  int_plan_moves;
  logic [4:0]  int_entry_index;
  logic        int_entry_bank;
  logic [BUCKET_W-1:0] int_entry_bucket;
  logic [1:0]  int_entry_slot;
  logic [35:0] int_source_content;
  logic [15:0] int_victim_lfsr;

  logic        ext_plan_start;
  logic        ext_plan_done;
  logic        ext_plan_success;
  logic [4:0]  ext_plan_moves;
  logic [4:0]  ext_entry_index;
  logic        ext_entry_bank;
  logic [BUCKET_W-1:0] ext_entry_bucket;
  logic [1:0]  ext_entry_slot;
  logic [35:0] ext_source_content;
  logic [15:0] ext_victim_lfsr;


  engine_planner #(.EXTERNAL(1'b0), .SEED(16'h1D0B), .READ_LATENCY(3)) int_planner (
    .clk,
    .rst,
    .start          (int_plan_start),
    .bucket0        (candidate_bucket[0]),
    .bucket1        (candidate_bucket[1]),
    .data0          (candidate_int[0]),
    .data1          (candidate_int[1]),
    .read_valid     (int_plan_read_valid),
    .read_bank      (int_plan_read_bank),
    .read_bucket    (int_plan_read_bucket),
    .read_data      (int_read),
    .done           (int_plan_done),
    .success        (int_plan_success),
    .moves          (int_plan_moves),
    .entry_index    (int_entry_index),
    .entry_bank     (int_entry_bank),
    .entry_bucket   (int_entry_bucket),
    .entry_slot     (int_entry_slot),
    .source_content (int_source_content),
    .lfsr_state     (int_victim_lfsr)
  );

  engine_planner #(.EXTERNAL(1'b1), .SEED(16'h7A35), .READ_LATENCY(3)) ext_planner (
    .clk,
    .rst,
    .start          (ext_plan_start),
    .bucket0        (candidate_bucket[0]),
    .bucket1        (candidate_bucket[1]),
    .data0          (candidate_ext[0]),
    .data1          (candidate_ext[1]),
    .read_valid     (ext_plan_read_valid),
    .read_bank      (ext_plan_read_bank),
    .read_bucket    (ext_plan_read_bucket),
    .read_data      (ext_read),
    .done           (ext_plan_done),
    .success        (ext_plan_success),
    .moves          (ext_plan_moves),
    .entry_index    (ext_entry_index),
    .entry_bank     (ext_entry_bank),
    .entry_bucket   (ext_entry_bucket),
    .entry_slot     (ext_entry_slot),
    .source_content (ext_source_content),
    .lfsr_state     (ext_victim_lfsr)
  );

  // Hold each planner's outcome until the insert looks at it
  logic int_plan_finished;
  logic int_plan_ok;
  logic ext_plan_finished;
  logic ext_plan_ok;

  always_ff @(posedge clk) begin
    if (rst || int_plan_start)
      int_plan_finished <= 1'b0;
    else if (int_plan_done) begin
      int_plan_finished <= 1'b1;
      int_plan_ok       <= int_plan_success;
    end
    if (rst || ext_plan_start)
      ext_plan_finished <= 1'b0;
    else if (ext_plan_done) begin
      ext_plan_finished <= 1'b1;
      ext_plan_ok       <= ext_plan_success;
    end
  end

  // ---------------------------------------------------------------- aging scanner

  logic             scan_valid;
  logic [PTR_W-1:0] scan_pointer;
  logic             scan_map;
  logic             scan_accept;
  logic             scan_read_valid;
  logic             scan_active;
  logic             scan_corrected;
  logic             scan_uncorrectable;
  logic             decision_valid;
  scan_action_t     decision_action;
  record_t          decision_record;
  logic             epoch_pulse;
  logic             scanner_uncorrectable;
  logic [PTR_W-1:0] scan_pass_limit;

  // Give the scanner its own copy of the record read, because its decision is a long path and the
  // engine's record register has many other loads
  record_t          scan_record;

  aging_scanner scanner (
    .clk,
    .rst                 (rst || table_sweeping),
    .epoch_length,
    .timeout_tcp,
    .timeout_udp,
    .timeout_icmp,
    .high_water,
    .scan_valid,
    .scan_pointer,
    .scan_map,
    .scan_accept,
    .pass_limit          (scan_pass_limit),
    .read_valid          (scan_read_valid),
    .read_record         (scan_record),
    .read_active         (scan_active),
    .read_corrected      (scan_corrected),
    .read_uncorrectable  (scan_uncorrectable),
    .decision_valid,
    .decision_action,
    .decision_record,
    .epoch_parity        (activity_map),
    .epoch_pulse,
    .uncorrectable_pulse (scanner_uncorrectable)
  );

  // ---------------------------------------------------------------- poison reports

  logic [2:0]             report_valid;
  logic [2:0][PTR_W-1:0]  report_pointer;
  logic                   engine_report;
  logic [PTR_W-1:0]       engine_report_pointer;
  logic [1:0]             report_turn;
  logic [POISON_DEPTH-1:0] poison_held;
  logic [PTR_W-1:0]       poison_entry [POISON_DEPTH];
  logic                   poison_running;
  logic                   poison_ending;
  logic                   poison_found;
  logic [PTR_W-1:0]       poison_target;
  logic [BUCKET_W-1:0]    sweep_row;
  logic [BUCKET_W:0]      sweep_read_row;
  logic [3:0]             sweep_reads_left;
  logic [4:0]             sweep_flight;
  logic                   poison_take;
  logic [3:0]             poison_take_index;
  logic [PTR_W-1:0]       poison_take_pointer;
  logic [4:0]             poison_count;

  // Keep one report per source, then file one per cycle
  always_ff @(posedge clk) begin
    if (rst || table_sweeping) begin
      report_valid <= '0;
      report_turn  <= '0;
    end else begin
      for (int source = 0; source < 2; source++)
        if (poison_valid[source]) begin
          report_valid[source]   <= 1'b1;
          report_pointer[source] <= poison_pointer[source];
        end
      if (engine_report) begin
        report_valid[2]   <= 1'b1;
        report_pointer[2] <= engine_report_pointer;
      end
      report_turn <= (report_turn == 2'd2) ? 2'd0 : report_turn + 1'b1;
      if (report_valid[report_turn] && !(report_turn != 2'd2 && poison_valid[report_turn[0]]) &&
          !(report_turn == 2 && engine_report))
        report_valid[report_turn] <= 1'b0;
    end
  end

  logic             filing;
  logic [PTR_W-1:0] filing_pointer;
  logic             filing_duplicate;
  logic [3:0]       filing_slot;
  logic             filing_room;

  assign filing         = report_valid[report_turn];
  assign filing_pointer = report_pointer[report_turn];

  // File in two steps: compare the report with the queue, then take the lowest free entry a cycle
  // later. A report equal to the one being filed in the second step is a duplicate too.
  logic             file_valid;
  logic [PTR_W-1:0] file_pointer;
  logic             file_duplicate;
  logic             filing_write;

  always_comb begin
    filing_duplicate = poison_running && poison_target == filing_pointer;
    for (int entry = 0; entry < POISON_DEPTH; entry++)
      if (poison_held[entry] && poison_entry[entry] == filing_pointer)
        filing_duplicate = 1'b1;
  end

  always_ff @(posedge clk) begin
    file_valid     <= !rst && !table_sweeping && filing;
    file_pointer   <= filing_pointer;
    file_duplicate <= filing_duplicate || (filing_write && file_pointer == filing_pointer);
  end

  always_comb begin
    filing_room = 1'b0;
    filing_slot = '0;
    for (int entry = POISON_DEPTH - 1; entry >= 0; entry--)
      if (!poison_held[entry]) begin
        filing_room = 1'b1;
        filing_slot = 4'(entry);
      end
  end

  assign filing_write = file_valid && !file_duplicate && filing_room;

  // Register the lowest queued report. An entry leaves the queue only when it is taken, so the
  // registered entry is still queued when the registered choice takes it.
  always_ff @(posedge clk) begin
    poison_take_index <= '0;
    for (int entry = POISON_DEPTH - 1; entry >= 0; entry--)
      if (poison_held[entry])
        poison_take_index <= 4'(entry);
  end

  // Read the taken report from a copy in distributed RAM rather than through a 16:1 multiplexer
  logic [PTR_W-1:0] poison_copy [POISON_DEPTH];

  always_ff @(posedge clk)
    if (filing_write)
      poison_copy[filing_slot] <= file_pointer;

  assign poison_take_pointer = poison_copy[poison_take_index];

  // Release a taken entry one cycle later, which keeps the operation choice off the queue logic.
  // The entry then blocks duplicates for one more cycle, and the engine is busy with it meanwhile.
  logic       poison_taken;
  logic [3:0] poison_taken_index;

  always_ff @(posedge clk) begin
    poison_taken       <= poison_take;
    poison_taken_index <= poison_take_index;
  end

  always_ff @(posedge clk) begin
    if (rst || table_sweeping) begin
      poison_held <= '0;
    end else begin
      if (poison_taken)
        poison_held[poison_taken_index] <= 1'b0;
      if (filing_write) begin
        poison_held[filing_slot]  <= 1'b1;
        poison_entry[filing_slot] <= file_pointer;
      end
    end
  end

  // Count the queued reports as they are filed and taken
  always_ff @(posedge clk)
    if (rst || table_sweeping)
      poison_count <= '0;
    else
      poison_count <= poison_count + 5'(filing_write) - 5'(poison_taken);

  // ---------------------------------------------------------------- choose the next operation

  logic [1:0]  lane_turn;
  logic        lane_waiting;
  logic [1:0]  lane_pick;
  logic        last_was_row;
  logic [2:0]  scan_skips;

  // Hold one request per lane so the ready is a flop
  logic [NUM_SUB_PORTS-1:0] lane_held;
  insert_req_t [NUM_SUB_PORTS-1:0] lane_request;
  logic [NUM_SUB_PORTS-1:0] lane_take;

  always_ff @(posedge clk)
    for (int index = 0; index < NUM_SUB_PORTS; index++) begin
      if (rst)
        lane_held[index] <= 1'b0;
      else if (insert_valid[index] && !lane_held[index])
        lane_held[index] <= 1'b1;
      else if (lane_take[index])
        lane_held[index] <= 1'b0;
      if (!lane_held[index])
        lane_request[index] <= insert_req[index];
    end

  assign insert_ready = rst ? '0 : ~lane_held;

  always_comb begin
    lane_waiting = lane_held != '0;
    lane_pick    = lane_turn;
    for (int offset = NUM_SUB_PORTS - 1; offset >= 0; offset--)
      if (lane_held[2'(lane_turn + 2'(offset))])
        lane_pick = 2'(lane_turn + 2'(offset));
  end

  op_t next_op;

  // A waiting scan goes after the lanes, but never behind more than seven other operations, so a
  // lane insert rarely waits for a scan and the aging pass still moves under full insert load.
  always_comb begin
    next_op = OP_NONE;
    if (poison_running && !poison_ending && !last_was_row)
      next_op = OP_SWEEP_ROW;
    else if (poison_ending && (!quarantine_full || quarantine_due))
      next_op = OP_SWEEP_END;
    else if (!poison_running && poison_held != '0)
      next_op = OP_POISON;
    else if (command_valid)
      next_op = OP_INSERT;
    else if (scan_valid && scan_skips == '1)
      next_op = OP_SCAN;
    else if (lane_waiting)
      next_op = OP_INSERT;
    else if (scan_valid)
      next_op = OP_SCAN;
    else if (poison_running && !poison_ending)
      next_op = OP_SWEEP_ROW;
  end

  // Register the choice, and take it only after a full cycle in S_IDLE, so it is made from the state
  // that the last operation left. Every request stays raised until it is taken, so the registered
  // choice is never stale, and it keeps the wide enables of S_IDLE off the request logic.
  op_t        chosen_op;
  logic       chosen_host;
  logic [1:0] chosen_lane;
  logic       idle_settled;
  logic       choose;
  logic       choose_host;

  always_ff @(posedge clk) begin
    chosen_op    <= next_op;
    chosen_host  <= command_valid;
    chosen_lane  <= lane_pick;
    idle_settled <= !rst && state == S_IDLE && !choose;
  end

  assign choose        = state == S_IDLE && idle_settled && chosen_op != OP_NONE && allocator_ready;
  assign choose_host   = choose && chosen_op == OP_INSERT && chosen_host;
  assign command_ready = choose_host;
  assign scan_accept   = choose && chosen_op == OP_SCAN;
  assign poison_take   = choose && chosen_op == OP_POISON;

  always_comb begin
    lane_take = '0;
    if (choose && chosen_op == OP_INSERT && !chosen_host)
      lane_take[chosen_lane] = 1'b1;
  end

  // ---------------------------------------------------------------- core-reset sweep

  logic [BUCKET_W:0] reset_row;
  logic              reset_running;

  assign table_sweeping = rst || reset_running || !allocator_ready;

  logic sweeping_before;

  always_ff @(posedge clk)
    sweeping_before <= table_sweeping;

  // ---------------------------------------------------------------- sequencer

  logic [4:0]       move_count;
  logic             victim_release;
  logic [1:0]       victim_address;
  logic [15:0]      victim_port;
  logic [7:0]       release_pending;
  logic             response_found;
  logic             counts_operation;
  insert_result_t   result;
  insert_fail_t     fail;
  logic             finish;
  logic             activity_fresh;
  logic [15:0]      activity_cache;
  logic             scan_map_held;
  logic             mark_pending;
  logic             mark_map;
  logic [PTR_W-1:0] mark_pointer;
  logic             free_ahead;
  logic             free_cached;
  logic [2:0]       match_index;

  assign match_index = lowest_index(hit_slots);

  // Compare the free-list head with the open pass a cycle ahead. The head and the scan pointer
  // settle long before an insert takes its record, so the registered result is never stale.
  always_ff @(posedge clk) begin
    free_ahead  <= free_head < scan_pass_limit && free_head >= scan_pointer;
    free_cached <= free_head[PTR_W-1:4] == scan_pointer[PTR_W-1:4] && scan_pointer[3:0] != 4'd0;
  end

  // Find the slots that hold the pointer being deleted, or the one under sweep
  logic [2*SLOTS-1:0]    int_holding;
  logic [2*SLOTS-1:0]    ext_holding;
  logic [2*SLOTS-1:0]    int_swept;
  logic [2*SLOTS-1:0]    ext_swept;
  logic                  row_swept;
  logic [PTR_W-1:0]      holding_target;
  logic [15:0]           activity_selected;

  assign activity_selected = scan_map_held ? activity_read[1] : activity_read[0];

  // Share one set of comparators between deletes and sweep steps. The pointer of a delete and
  // the operation are settled several cycles before the first compare that is used.
  always_ff @(posedge clk)
    holding_target <= op == OP_SWEEP_ROW ? poison_target : pointer;

  always_comb
    for (int entry = 0; entry < 2*SLOTS; entry++) begin
      int_holding[entry] = int_read_flat[entry*36 + 35] && int_read_flat[entry*36 +: PTR_W] == holding_target;
      ext_holding[entry] = ext_read_flat[entry*36 + 35] && ext_read_flat[entry*36 +: PTR_W] == holding_target;
    end

  // Pick the slot of a host read. The pointer comes through the match pointers, and the rest
  // through one-hot masks, which take fewer LUTs than a 16:1 multiplexer.
  logic [2*SLOTS-1:0] int_slot_select;
  logic [2*SLOTS-1:0] ext_slot_select;
  logic [35:PTR_W]    slot_selected;

  always_comb begin
    slot_selected = '0;
    for (int entry = 0; entry < 2*SLOTS; entry++)
      slot_selected = slot_selected |
                      (int_read_flat[entry*36 + PTR_W +: 36 - PTR_W] & {(36 - PTR_W){int_slot_select[entry]}}) |
                      (ext_read_flat[entry*36 + PTR_W +: 36 - PTR_W] & {(36 - PTR_W){ext_slot_select[entry]}});
  end

  // Register the sweep matches of each row, so the clear is decided from flops
  always_ff @(posedge clk) begin
    int_swept <= int_holding;
    ext_swept <= ext_holding;
    row_swept <= int_holding != '0 || ext_holding != '0;
  end

  // fetched moves and commit
  logic                move_valid;
  logic                move_external;
  logic                move_bank;
  logic [BUCKET_W-1:0] move_bucket;
  logic [1:0]          move_slot;
  logic [35:0]         move_content;
  logic                move_victim;
  logic                commit_valid;
  logic                commit_int_bank;
  logic [BUCKET_W-1:0] commit_int_bucket;
  logic [1:0]          commit_int_slot;
  logic                commit_ext_bank;
  logic [BUCKET_W-1:0] commit_ext_bucket;
  logic [1:0]          commit_ext_slot;

  assign move_victim = poison_running && move_content[35] && move_content[PTR_W-1:0] == poison_target;

  // Release the quarantine head at the start of an insert, a delete or a sweep end
  logic quarantine_release;

  assign quarantine_release = quarantine_due &&
                              (state == S_DEL_START ||
                               (state == S_SWEEP_END && wait_count == 3'd2) ||
                               (state == S_HASH && wait_count == 0 && (op == OP_INSERT || op == OP_DELETE_KEY)));

  // Take the lowest cleared external slot of a swept row. The one-hot pick is a register, set
  // with the pending mask, so the carry chain that isolates it is not in front of the selection.
  logic [2*SLOTS-1:0]    release_next;
  logic [2*SLOTS-1:0]    release_rest;
  logic [35:0]           release_slot;
  logic [2*SLOTS*36-1:0] candidate_ext_flat;

  assign release_rest       = release_pending & ~release_next;
  assign candidate_ext_flat = candidate_ext;

  always_comb begin
    release_slot = '0;
    for (int entry = 0; entry < 2*SLOTS; entry++)
      release_slot = release_slot | (candidate_ext_flat[entry*36 +: 36] & {36{release_next[entry]}});
  end

  always_ff @(posedge clk) begin
    int_write      <= '0;
    ext_write      <= '0;
    pool_write     <= 1'b0;
    pool_all_rows  <= 1'b0;
    activity_write <= '0;
    activity_marking <= 1'b0;
    check_adjust   <= '0;
    check_start    <= 1'b0;
    claim          <= 1'b0;
    release_start  <= 1'b0;
    int_plan_start <= 1'b0;
    ext_plan_start <= 1'b0;
    scan_read_valid <= 1'b0;
    engine_report  <= 1'b0;
    quarantine_push <= 1'b0;
    insert_resp.valid <= 1'b0;
    response_valid <= 1'b0;
    move_valid     <= 1'b0;
    commit_valid   <= 1'b0;
    int_entry_index <= '0;
    ext_entry_index <= '0;
    events         <= '0;
    events.epoch   <= epoch_pulse;
    events.table_ready <= sweeping_before && !table_sweeping;

    if (rst) begin
      state            <= S_RESET_SWEEP;
      reset_running    <= 1'b1;
      reset_row        <= '0;
      wait_count       <= '0;
      link_checking    <= 1'b0;
      free_head        <= NULL_PTR;
      free_length      <= '0;
      records_lost     <= '0;
      free_next_known  <= 1'b0;
      prefetching      <= 1'b0;
      high_water_count <= '0;
      bound            <= '0;
      operations       <= '0;
      quarantine_head  <= '0;
      quarantine_count <= '0;
      poison_running   <= 1'b0;
      poison_ending    <= 1'b0;
      mark_pending     <= 1'b0;
      lane_turn        <= '0;
      last_was_row     <= 1'b0;
      scan_skips       <= '0;
      int_planning     <= 1'b0;
      ext_planning     <= 1'b0;
      response         <= '0;
      int_address      <= '0;
      ext_address      <= '0;
      pool_address     <= '0;
      activity_word    <= '0;
    end else begin
      if (quarantine_push)
        quarantine_count <= quarantine_count + 1'b1;

      // Release the quarantine head to the free list at the start of a counted operation
      if (quarantine_release) begin
        record_out                     <= '0;
        record_out.int_addr[PTR_W-1:0] <= free_head;
        pool_address                   <= quarantine_head_pointer;
        pool_write                     <= 1'b1;
        free_next                      <= free_head;
        free_next_known                <= 1'b1;
        free_head                      <= quarantine_head_pointer;
        free_length                    <= free_length + 1'b1;
        quarantine_head                <= quarantine_head + 1'b1;
        quarantine_count               <= quarantine_count - 1'b1 + 7'(quarantine_push);
      end

      // Write a fetched move. A victim that holds the pointer under sweep is cleared instead, and
      // an external one gives back its port after the commit.
      if (move_valid && move_external) begin
        ext_address[move_bank] <= move_bucket;
        ext_write[move_bank]   <= 4'(1) << move_slot;
        ext_data               <= move_victim ? '0 : move_content;
        events.move_external   <= 1'b1;
        if (move_victim) begin
          victim_release <= 1'b1;
          victim_address <= move_content[34:33];
          victim_port    <= move_content[32:17];
          poison_found   <= 1'b1;
        end
      end
      if (move_valid && !move_external) begin
        int_address[move_bank] <= move_bucket;
        int_write[move_bank]   <= 4'(1) << move_slot;
        int_data               <= move_victim ? '0 : move_content;
        events.move_internal   <= 1'b1;
        if (move_victim)
          poison_found <= 1'b1;
      end

      // Commit both slots in one cycle
      if (commit_valid) begin
        int_address[commit_int_bank] <= commit_int_bucket;
        int_write[commit_int_bank]   <= 4'(1) << commit_int_slot;
        int_data                     <= {1'b1, key_tag, pointer};
        ext_address[commit_ext_bank] <= commit_ext_bucket;
        ext_write[commit_ext_bank]   <= 4'(1) << commit_ext_slot;
        ext_data                     <= {1'b1, ext_key.addr_index, ext_key.port, ext_key.proto, 1'b0, pointer};
      end

      case (state)

        // Clear every index row, pool row and activity word
        S_RESET_SWEEP: begin
          for (int bank = 0; bank < 2; bank++) begin
            int_address[bank] <= reset_row[BUCKET_W-1:0];
            ext_address[bank] <= reset_row[BUCKET_W-1:0];
            int_write[bank]   <= '1;
            ext_write[bank]   <= '1;
            activity_word[bank]  <= reset_row[9:0];
            activity_write[bank] <= reset_row < (BUCKET_W+1)'(ACTIVITY_WORDS);
          end
          int_data      <= '0;
          ext_data      <= '0;
          record_out    <= '0;
          pool_address  <= PTR_W'(reset_row[9:0]);
          pool_write    <= reset_row < (BUCKET_W+1)'(POOL_WORDS);
          pool_all_rows <= 1'b1;
          reset_row     <= reset_row + 1'b1;

          // end one cycle after the last row, once its write has been made
          if (reset_row == (BUCKET_W+1)'(SWEEP_ROWS)) begin
            int_write      <= '0;
            ext_write      <= '0;
            activity_write <= '0;
            pool_write     <= 1'b0;
            reset_running <= 1'b0;
            state         <= S_IDLE;
          end
        end

        // Take the next operation
        S_IDLE:
          if (choose) begin
            last_was_row  <= chosen_op == OP_SWEEP_ROW;
            if (chosen_op == OP_SCAN)
              scan_skips <= '0;
            else if (scan_valid && scan_skips != '1)
              scan_skips <= scan_skips + 1'b1;
            from_host     <= 1'b0;
            response_found <= 1'b0;
            result        <= INSERT_FAILED;
            fail          <= FAIL_NONE;
            counts_operation <= 1'b0;
            victim_release <= 1'b0;
            case (chosen_op)
              OP_INSERT:
                if (chosen_host) begin
                  response        <= '0;
                  from_host       <= 1'b1;
                  lane            <= '0;
                  desc            <= '0;
                  key             <= command.int_key;
                  sub_port        <= command.sub_port;
                  ext_index       <= command.ext_index;
                  ext_key         <= command.ext_key;
                  pointer         <= command.pointer;
                  location_bank   <= command.bank;
                  location_bucket <= command.bucket;
                  location_slot   <= command.slot;
                  flip            <= command.flip;
                  case (command.opcode)
                    TBL_INSERT: begin
                      op          <= OP_INSERT;
                      check_start <= 1'b1;
                      state       <= S_HASH;
                    end
                    TBL_DELETE_KEY: begin
                      op    <= OP_DELETE_KEY;
                      state <= S_HASH;
                    end
                    TBL_DELETE_POINTER: begin
                      op    <= OP_DELETE_POINTER;
                      state <= S_DEL_START;
                    end
                    TBL_READ_RECORD: begin
                      op    <= OP_READ_RECORD;
                      state <= S_RECORD_READ;
                    end
                    TBL_READ_INT_SLOT: begin
                      op    <= OP_READ_INT_SLOT;
                      state <= S_SLOT_READ;
                    end
                    TBL_READ_EXT_SLOT: begin
                      op    <= OP_READ_EXT_SLOT;
                      state <= S_SLOT_READ;
                    end
                    TBL_FIND_INT: begin
                      op    <= OP_FIND_INT;
                      state <= S_HASH;
                    end
                    TBL_FIND_EXT: begin
                      op    <= OP_FIND_EXT;
                      state <= S_EXT_FIND_HASH;
                    end
                    TBL_FLIP_BITS: begin
                      op    <= OP_FLIP;
                      state <= S_RECORD_READ;
                    end
                    default: begin
                      op    <= OP_NONE;
                      state <= S_RESPOND;
                    end
                  endcase
                  if (command.opcode == TBL_INSERT || command.opcode == TBL_DELETE_KEY ||
                      command.opcode == TBL_FIND_INT || command.opcode == TBL_FIND_EXT)
                    wait_count <= 3'd1;
                end else begin
                  op        <= OP_INSERT;
                  lane      <= lane_request[chosen_lane].lane;
                  desc      <= lane_request[chosen_lane].desc;
                  key       <= lane_request[chosen_lane].key;
                  sub_port  <= lane_request[chosen_lane].sub_port;
                  ext_index <= sub_addr_index[lane_request[chosen_lane].sub_port];
                  lane_turn   <= chosen_lane + 1'b1;
                  check_start <= 1'b1;
                  wait_count  <= 3'd1;
                  state       <= S_HASH;
                end
              OP_SCAN: begin
                op            <= OP_SCAN;
                pointer       <= scan_pointer;
                scan_map_held <= scan_map;
                state         <= S_SCAN_READ;
              end
              OP_POISON: begin
                op      <= OP_POISON;
                pointer <= poison_take_pointer;
                state   <= S_POISON_READ;
              end
              OP_SWEEP_ROW: begin
                op               <= OP_SWEEP_ROW;
                sweep_read_row   <= {1'b0, sweep_row};
                sweep_reads_left <= 4'(SWEEP_BURST);
                sweep_flight     <= '0;
                state            <= S_ROW_READ;
              end
              OP_SWEEP_END: begin
                op         <= OP_SWEEP_END;
                wait_count <= 3'd2;
                state      <= S_SWEEP_END;
              end
              default: ;
            endcase
          end

        // ---------------------------------------------------------- insert and internal find

        // Hash the key, read both buckets, release the quarantine head
        S_HASH:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            candidate_bucket    <= key_bucket;
            int_address         <= key_bucket;
            if (op == OP_INSERT || op == OP_DELETE_KEY)
              counts_operation <= 1'b1;

            // read the link of the free-list head unless the release makes it known
            prefetching <= 1'b0;
            if (op == OP_INSERT && !quarantine_due && link_unknown) begin
              pool_address <= free_head;
              prefetching  <= 1'b1;
            end
            wait_count <= 3'd3;
            state      <= S_MATCH;
          end

        // Mark the tag matches
        S_MATCH:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            if (prefetching) begin
              free_next       <= decoded.int_addr[PTR_W-1:0];
              free_next_known <= 1'b1;
              prefetching     <= 1'b0;
            end
            link_checking <= prefetching;
            candidate_int <= int_read;
            for (int bank = 0; bank < 2; bank++)
              for (int slot = 0; slot < SLOTS; slot++)
                hit_slots[bank*SLOTS + slot] <= int_read[bank][slot].valid && int_read[bank][slot].tag == key_tag;
            for (int bank = 0; bank < 2; bank++)
              for (int slot = 0; slot < SLOTS; slot++)
                hit_pointers[bank*SLOTS + slot] <= int_read[bank][slot].ptr;
            state <= S_CHECK;
          end

        // Read the record of the next match
        S_CHECK: begin
          // Give up the rest of the free list when the head's link just read is uncorrectable.
          // The head itself is rewritten whole when it is taken, and later records come from the
          // high-water counter.
          link_checking <= 1'b0;
          if (link_checking && checked_uncorrectable) begin
            free_next             <= NULL_PTR;
            free_length           <= (PTR_W+1)'(1);
            records_lost          <= records_lost + free_length - 1'b1;
            events.free_list_lost <= 1'b1;
          end

          if (hit_slots != '0) begin
            match_pointer        <= hit_pointers[match_index];
            pool_address         <= hit_pointers[match_index];
            hit_slots[match_index] <= 1'b0;
            wait_count           <= 3'd5;
            state                <= S_COMPARE;
          end else begin
            state <= S_NEW;
          end
        end

        S_COMPARE:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            if (record_matched) begin
              response_found <= 1'b1;
              pointer        <= match_pointer;
              record         <= checked;
              if (op == OP_DELETE_KEY) begin
                wait_count <= 3'd2;
                state      <= S_DEL_HASH;
              end else begin
                result <= INSERT_EXISTING;
                state  <= S_RESPOND;
              end
            end else begin
              if (checked_uncorrectable) begin
                engine_report         <= 1'b1;
                engine_report_pointer <= match_pointer;
              end
              state <= S_CHECK;
            end
          end

        // Allocate the port once no binding exists
        S_NEW:
          if (op != OP_INSERT) begin
            state <= S_RESPOND;
          end else if (records_exhausted) begin
            fail  <= FAIL_NO_RECORD;
            state <= S_RESPOND;
          end else if (allocation_done) begin
            claim <= 1'b1;
            if (allocation_found) begin
              ext_key.addr_index <= ext_index;
              ext_key.port       <= allocation_port;
              ext_key.proto      <= key.proto;
              ext_address        <= ext_key_bucket;
              int_plan_start     <= 1'b1;
              int_planning       <= 1'b1;
              wait_count         <= 3'd3;
              state              <= S_EXT_DATA;
            end else begin
              fail  <= FAIL_NO_PORT;
              state <= S_RESPOND;
            end
          end

        S_EXT_DATA:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            candidate_ext <= ext_read;
            state         <= S_PLAN_INT;
          end

        // Plan the external path only once the internal one has succeeded
        S_PLAN_INT:
          if (int_plan_finished || int_plan_done) begin
            int_planning <= 1'b0;
            if (int_plan_finished ? int_plan_ok : int_plan_success) begin
              candidate_bucket[0] <= ext_address[0];
              candidate_bucket[1] <= ext_address[1];
              ext_plan_start      <= 1'b1;
              ext_planning        <= 1'b1;
              state               <= S_PLAN_EXT;
            end else begin
              fail  <= FAIL_NO_SLOT;
              state <= S_FAIL_RELEASE;
            end
          end

        S_PLAN_EXT:
          if ((ext_plan_finished && !ext_plan_start) || ext_plan_done) begin
            ext_planning <= 1'b0;
            if (ext_plan_done ? ext_plan_success : ext_plan_ok) begin
              state <= S_RECORD;
            end else begin
              fail  <= FAIL_NO_SLOT;
              state <= S_FAIL_RELEASE;
            end
          end

        // Give back the port of a failed plan
        S_FAIL_RELEASE: begin
          release_start   <= 1'b1;
          release_address <= ext_index;
          release_port    <= ext_key.port;
          release_to_row  <= 1'b0;
          state           <= S_RELEASE_WAIT;
        end

        // Take a record and write it
        S_RECORD: begin
          if (free_head != NULL_PTR) begin
            pointer         <= free_head;
            pool_address    <= free_head;
            free_head       <= free_next;
            free_next_known <= 1'b0;
            free_length     <= free_length - 1'b1;

            // A reused record that the open pass has yet to read is marked active in the map
            // under scan, or in the cached word, so the pass does not count its first epoch as idle
            if (free_ahead) begin
              if (free_cached) begin
                activity_cache[free_head[3:0]] <= 1'b1;
              end else begin
                activity_word[scan_map] <= free_head[PTR_W-1:4];
                mark_pending            <= 1'b1;
                mark_map                <= scan_map;
                mark_pointer            <= free_head;
              end
            end
          end else begin
            pointer          <= high_water;
            pool_address     <= high_water;
            high_water_count <= high_water_count + 1'b1;
          end
          record_out           <= '0;
          record_out.valid     <= 1'b1;
          record_out.sub_port  <= sub_port;
          record_out.ext_index <= ext_index;
          record_out.ext_port  <= ext_key.port;
          record_out.proto     <= key.proto;
          record_out.int_port  <= key.port;
          record_out.int_addr  <= key.addr;
          pool_write           <= 1'b1;
          bound                <= bound + 1'b1;
          if (ext_plan_moves != 0) begin
            move_count      <= ext_plan_moves;
            ext_entry_index <= ext_plan_moves;
            state           <= S_MOVE_EXT;
          end else if (int_plan_moves != 0) begin
            move_count      <= int_plan_moves;
            int_entry_index <= int_plan_moves;
            state           <= S_MOVE_INT;
          end else begin
            state <= S_COMMIT;
          end
        end

        // Move the displaced entries last first, external index first. One path entry is
        // fetched per cycle and written a cycle later, and the entry index is a register that
        // always points at the entry of the current state (zero outside the moves).
        S_MOVE_EXT: begin
          move_valid    <= 1'b1;
          move_external <= 1'b1;
          move_bank     <= ext_entry_bank;
          move_bucket   <= ext_entry_bucket;
          move_slot     <= ext_entry_slot;
          move_content  <= ext_source_content;
          move_count      <= move_count - 1'b1;
          ext_entry_index <= move_count - 1'b1;
          if (move_count == 5'd1) begin
            move_count      <= int_plan_moves;
            int_entry_index <= int_plan_moves;
            if (int_plan_moves != 0)
              state <= S_MOVE_INT;
            else
              state <= S_COMMIT;
          end
        end

        S_MOVE_INT: begin
          move_valid    <= 1'b1;
          move_external <= 1'b0;
          move_bank     <= int_entry_bank;
          move_bucket   <= int_entry_bucket;
          move_slot     <= int_entry_slot;
          move_content  <= int_source_content;
          move_count      <= move_count - 1'b1;
          int_entry_index <= move_count - 1'b1;
          if (move_count == 5'd1)
            state <= S_COMMIT;
        end

        // Fetch both path heads, the commit follows a cycle later
        S_COMMIT: begin
          commit_valid      <= 1'b1;
          commit_int_bank   <= int_entry_bank;
          commit_int_bucket <= int_entry_bucket;
          commit_int_slot   <= int_entry_slot;
          commit_ext_bank   <= ext_entry_bank;
          commit_ext_bucket <= ext_entry_bucket;
          commit_ext_slot   <= ext_entry_slot;
          record            <= record_out;
          result            <= INSERT_NEW;
          wait_count        <= 3'd1;
          state             <= S_VICTIM;
        end

        // Release the port of an external victim of the poison sweep
        S_VICTIM:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            if (victim_release) begin
              release_start   <= 1'b1;
              release_address <= victim_address;
              release_port    <= victim_port;
              release_to_row  <= 1'b0;
              state           <= S_RELEASE_WAIT;
            end else begin
              state <= S_RESPOND;
            end
          end

        S_RELEASE_WAIT:
          if (release_done && release_to_row)
            state <= S_ROW_RELEASE;
          else if (release_done)
            state <= S_RESPOND;

        // ---------------------------------------------------------- delete

        S_DEL_START: begin
          counts_operation <= 1'b1;
          if (op == OP_SCAN) begin
            wait_count <= 3'd2;
            state      <= S_DEL_HASH;
          end else if (32'(pointer) >= 32'(high_water_count) ||
                       (poison_running && pointer == poison_target)) begin
            state <= S_RESPOND;
          end else begin
            state <= S_DEL_READ;
          end
        end

        S_DEL_READ: begin
          pool_address <= pointer;
          wait_count   <= 3'd5;
          state        <= S_DEL_RECORD;
        end

        S_DEL_RECORD:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            if (checked_uncorrectable || !checked.valid) begin
              state <= S_RESPOND;
            end else begin
              record     <= checked;
              wait_count <= 3'd2;
              state      <= S_DEL_HASH;
            end
          end

        // Take the keys from the record, hash them and read the four buckets
        S_DEL_HASH:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
            key        <= int_key_of(record);
            ext_key    <= ext_key_of(record);
          end else begin
            int_address    <= key_bucket;
            ext_address    <= ext_key_bucket;
            wait_count     <= 3'd3;
            state          <= S_DEL_CLEAR;
          end

        // Clear both slots in one cycle, then release the port
        S_DEL_CLEAR:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            int_write       <= int_holding;
            ext_write       <= ext_holding;
            int_data        <= '0;
            ext_data        <= '0;
            release_start   <= 1'b1;
            release_address <= record.ext_index;
            release_port    <= record.ext_port;
            state           <= S_DEL_FINISH;
          end

        // Rewrite the record without its valid bit and hold it back
        S_DEL_FINISH: begin
          record_out              <= record;
          record_out.valid        <= 1'b0;
          pool_address            <= pointer;
          pool_write              <= 1'b1;
          quarantine_push         <= 1'b1;
          quarantine_push_pointer <= pointer;
          bound                   <= bound - 1'b1;
          response_found          <= 1'b1;
          if (op == OP_SCAN)
            events.aging_delete <= 1'b1;
          else
            events.host_delete <= 1'b1;
          release_to_row <= 1'b0;
          state          <= S_RELEASE_WAIT;
        end

        // ---------------------------------------------------------- scanner

        // Read the record and, at a word boundary, read and clear the activity word
        S_SCAN_READ: begin
          pool_address   <= pointer;
          activity_fresh <= pointer[3:0] == 4'd0;
          if (pointer[3:0] == 4'd0) begin
            activity_word[scan_map_held]  <= pointer[PTR_W-1:4];
            activity_write[scan_map_held] <= 1'b1;
          end
          wait_count <= 3'd4;
          state      <= S_SCAN_DATA;
        end

        // Take the activity bit as the word arrives, because the word reads as cleared a cycle
        // later, and the record from the registered decode a cycle after that
        S_SCAN_DATA:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
            if (wait_count == 3'd1) begin
              if (activity_fresh) begin
                activity_cache <= activity_selected;
                scan_active    <= activity_selected[pointer[3:0]];
              end else begin
                scan_active <= activity_cache[pointer[3:0]];
              end
            end
          end else begin
            record             <= checked;
            scan_record        <= checked;
            scan_corrected     <= checked_corrected;
            scan_uncorrectable <= checked_uncorrectable;
            scan_read_valid    <= 1'b1;
            state              <= S_SCAN_DECIDE;
          end

        S_SCAN_DECIDE:
          if (decision_valid)
            case (decision_action)
              SCAN_REWRITE: begin
                record_out      <= record;
                record_out.idle <= decision_record.idle;
                pool_address <= pointer;
                pool_write   <= 1'b1;
                events.record_corrected <= scan_corrected;
                state        <= S_IDLE;
              end
              SCAN_DELETE: begin
                record.idle <= decision_record.idle;
                state       <= S_DEL_START;
              end
              SCAN_POISON: begin
                engine_report         <= 1'b1;
                engine_report_pointer <= pointer;
                state                 <= S_IDLE;
              end
              default: state <= S_IDLE;
            endcase

        // ---------------------------------------------------------- poison

        // Poison a reported record only if it is still uncorrectable
        S_POISON_READ:
          if (32'(pointer) >= 32'(high_water_count)) begin
            state <= S_IDLE;
          end else begin
            pool_address <= pointer;
            wait_count   <= 3'd4;
            state        <= S_POISON_DATA;
          end

        S_POISON_DATA:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            if (checked_uncorrectable) begin
              poison_running         <= 1'b1;
              poison_ending          <= 1'b0;
              poison_found           <= 1'b0;
              poison_target          <= pointer;
              sweep_row              <= '0;
              events.record_poisoned <= 1'b1;
            end
            state <= S_IDLE;
          end

        // Read a burst of rows, one per cycle. The slots of a row are compared four cycles after
        // its read and cleared a cycle later. A clear takes port B, so the rows still in flight
        // are dropped and read again by the next burst.
        S_ROW_READ: begin
          sweep_flight <= {sweep_flight[3:0], 1'b0};
          if (sweep_reads_left != 0 && !sweep_read_row[BUCKET_W]) begin
            for (int bank = 0; bank < 2; bank++) begin
              int_address[bank] <= sweep_read_row[BUCKET_W-1:0];
              ext_address[bank] <= sweep_read_row[BUCKET_W-1:0];
            end
            sweep_read_row   <= sweep_read_row + 1'b1;
            sweep_reads_left <= sweep_reads_left - 1'b1;
            sweep_flight[0]  <= 1'b1;
          end else if (sweep_flight[3:0] == '0) begin
            state <= S_IDLE;
          end

          // keep the external slots of the row being compared
          if (!(sweep_flight[4] && row_swept))
            candidate_ext <= ext_read;

          // clear the row compared in the last cycle
          if (sweep_flight[4]) begin
            sweep_row <= sweep_row + 1'b1;
            if (sweep_row == BUCKET_W'(NUM_BUCKETS - 1))
              poison_ending <= 1'b1;
            if (row_swept) begin
              for (int bank = 0; bank < 2; bank++) begin
                int_address[bank] <= sweep_row;
                ext_address[bank] <= sweep_row;
              end
              int_write       <= int_swept;
              ext_write       <= ext_swept;
              int_data        <= '0;
              ext_data        <= '0;
              release_pending <= ext_swept;
              release_next    <= ext_swept & (~ext_swept + 1'b1);
              state           <= S_ROW_RELEASE;
            end
          end
        end

        // Release the port of every external slot cleared in the row
        S_ROW_RELEASE:
          if (release_pending == '0) begin
            state <= S_IDLE;
          end else begin
            poison_found    <= 1'b1;
            release_start   <= 1'b1;
            release_address <= release_slot[34:33];
            release_port    <= release_slot[32:17];
            release_pending <= release_rest;
            release_next    <= release_rest & (~release_rest + 1'b1);
            release_to_row  <= 1'b1;
            state           <= S_RELEASE_WAIT;
          end

        // Clear and quarantine the swept record if it held a binding. A record with no
        // slot was already dead, so it is left where it is. The first cycle is kept for the
        // quarantine release, which takes the pool port, and the count is raised in the last,
        // after the entry has taken it as deletes do.
        S_SWEEP_END:
          if (wait_count == 3'd2) begin
            wait_count <= 3'd1;
          end else if (wait_count == 3'd0) begin
            operations <= operations + 1'b1;
            state      <= S_IDLE;
          end else begin
            wait_count     <= 3'd0;
            poison_running <= 1'b0;
            poison_ending  <= 1'b0;
            if (poison_found) begin
              record_out              <= '0;
              pool_address            <= poison_target;
              pool_write              <= 1'b1;
              quarantine_push         <= 1'b1;
              quarantine_push_pointer <= poison_target;
              bound                   <= bound - 1'b1;
            end
            events.sweep_done <= 1'b1;
          end

        // ---------------------------------------------------------- host reads

        S_EXT_FIND_HASH:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            ext_address    <= ext_key_bucket;
            wait_count     <= 3'd3;
            state          <= S_EXT_FIND_MATCH;
          end

        // Mark the external key matches for the record check of the internal find
        S_EXT_FIND_MATCH:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            for (int bank = 0; bank < 2; bank++)
              for (int slot = 0; slot < SLOTS; slot++) begin
                hit_slots[bank*SLOTS + slot] <= ext_read[bank][slot].valid &&
                                              ext_read[bank][slot].addr_index == ext_key.addr_index &&
                                              ext_read[bank][slot].port == ext_key.port &&
                                              ext_read[bank][slot].proto == ext_key.proto;
                hit_pointers[bank*SLOTS + slot] <= ext_read[bank][slot].ptr;
              end
            state <= S_CHECK;
          end

        S_SLOT_READ: begin
          int_address[location_bank] <= location_bucket;
          ext_address[location_bank] <= location_bucket;
          int_slot_select <= op == OP_READ_INT_SLOT ? 8'(1) << {location_bank, location_slot} : '0;
          ext_slot_select <= op == OP_READ_EXT_SLOT ? 8'(1) << {location_bank, location_slot} : '0;
          wait_count <= 3'd3;
          state      <= S_SLOT_DATA;
        end

        S_SLOT_DATA:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            for (int entry = 0; entry < 2*SLOTS; entry++)
              hit_pointers[entry] <= op == OP_READ_INT_SLOT ? int_read_flat[entry*36 +: PTR_W] :
                                                              ext_read_flat[entry*36 +: PTR_W];
            hit_slots <= 8'(1) << {location_bank, location_slot};
            state     <= S_SLOT_ANSWER;
          end

        // The bucket is still addressed, so the slot is still on the read registers
        S_SLOT_ANSWER: begin
          response.slot <= {slot_selected, hit_pointers[match_index]};
          state         <= S_RESPOND;
        end

        S_RECORD_READ: begin
          pool_address <= pointer;
          wait_count   <= 3'd4;
          state        <= S_RECORD_DATA;
        end

        S_RECORD_DATA:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            record                 <= checked;
            response_found         <= 1'b1;
            response.check         <= pool_raw[ECC_W+RECORD_W-1:RECORD_W];
            response.corrected     <= checked_corrected;
            response.uncorrectable <= checked_uncorrectable;
            if (op == OP_FLIP) begin
              record_out <= pool_raw[RECORD_W-1:0] ^ flip[RECORD_W-1:0];
              wait_count <= 3'd1;
              state      <= S_FLIP_WRITE;
            end else begin
              state <= S_RESPOND;
            end
          end

        // Write the flipped word back. The check bits are encoded from the flipped data and then
        // corrected to the stored check bits under the mask, so no raw write path is needed.
        S_FLIP_WRITE:
          if (wait_count != 0) begin
            wait_count   <= wait_count - 1'b1;
            check_adjust <= pool_raw[ECC_W+RECORD_W-1:RECORD_W] ^ flip[ECC_W+RECORD_W-1:RECORD_W] ^
                            encoded_out[ECC_W+RECORD_W-1:RECORD_W];
            pool_address <= pointer;
            pool_write   <= 1'b1;
          end else begin
            state <= S_RESPOND;
          end

        // ---------------------------------------------------------- answer

        S_RESPOND: begin
          if (counts_operation)
            operations <= operations + 1'b1;

          // Write back the word read for a reused record, with its bit set
          if (mark_pending) begin
            activity_write[mark_map] <= 1'b1;
            activity_marking         <= 1'b1;
            activity_mark_word       <= (mark_map ? activity_read[1] : activity_read[0]) |
                                        (16'd1 << mark_pointer[3:0]);
            mark_pending             <= 1'b0;
          end

          if (op == OP_INSERT) begin
            events.insert_new         <= result == INSERT_NEW;
            events.insert_existing    <= result == INSERT_EXISTING;
            events.insert_fail_port   <= fail == FAIL_NO_PORT;
            events.insert_fail_slot   <= fail == FAIL_NO_SLOT;
            events.insert_fail_record <= fail == FAIL_NO_RECORD;
          end
          if (from_host) begin
            response_valid          <= 1'b1;
            response.result         <= result;
            response.fail           <= fail;
            response.not_found      <= !response_found;
            response.moves_internal <= (result == INSERT_NEW) ? int_plan_moves : '0;
            response.moves_external <= (result == INSERT_NEW) ? ext_plan_moves : '0;
            response.pointer        <= response_found || result == INSERT_NEW ? pointer : '0;
            response.record         <= response_found || result == INSERT_NEW ? record : '0;
          end else if (op == OP_INSERT) begin
            insert_resp.valid  <= 1'b1;
            insert_resp.lane   <= lane;
            insert_resp.desc   <= desc;
            insert_resp.result <= result;
            insert_resp.fail   <= fail;
            insert_resp.ptr    <= result != INSERT_FAILED ? pointer : '0;
            insert_resp.record <= result != INSERT_FAILED ? record : '0;
          end
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end


  // ---------------------------------------------------------------- status

  always_comb begin
    status                = '0;
    status.table_sweep    = table_sweeping;
    status.poison_pointer = poison_running ? poison_target : '0;
    status.poison_running = poison_running;
    status.poison_waiting = (poison_count > 5'd15) ? 4'd15 : poison_count[3:0];
    status.high_water     = high_water;
    status.bound          = bound;
    status.records_lost   = records_lost;
  end

`ifndef SYNTHESIS
  // A full quarantine has its head due only because no two entries share a counted operation
  logic        pushed_before;
  logic [15:0] pushed_operation;

  always @(posedge clk) begin
    if (rst) begin
      pushed_before <= 1'b0;
    end else begin
      if (quarantine_push && pushed_before && operations == pushed_operation)
        $error("table_engine: two quarantine entries in counted operation %0d", operations);
      if (quarantine_push) begin
        pushed_before    <= 1'b1;
        pushed_operation <= operations;
      end
      if (state == S_IDLE && poison_ending && quarantine_full && !quarantine_due)
        $error("table_engine: sweep end held by a full quarantine");
    end
  end
`endif

endmodule
