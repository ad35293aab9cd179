// Cuckoo path planner

module engine_planner
  import cgnat_pkg::*;
  import h3_tables_pkg::*;
#(
  parameter bit          EXTERNAL     = 1'b0,
  parameter logic [15:0] SEED         = 16'h1D0B,
  parameter int          READ_LATENCY = 3
) (
  input  logic                      clk,
  input  logic                      rst,

  // candidate buckets, held from start to done
  input  logic                      start,
  input  logic [BUCKET_W-1:0]       bucket0,
  input  logic [BUCKET_W-1:0]       bucket1,
  input  logic [SLOTS-1:0][35:0]    data0,
  input  logic [SLOTS-1:0][35:0]    data1,

  // reads of further buckets, data READ_LATENCY cycles after the request and held with the bucket
  output logic                      read_valid,
  output logic                      read_bank,
  output logic [BUCKET_W-1:0]       read_bucket,
  input  logic [1:0][SLOTS-1:0][35:0] read_data,

  output logic                      done,
  output logic                      success,
  output logic [4:0]                moves,

  // path entries for the moves and the commit
  input  logic [4:0]                entry_index,
  output logic                      entry_bank,
  output logic [BUCKET_W-1:0]       entry_bucket,
  output logic [1:0]                entry_slot,
  output logic [35:0]               source_content,

  output logic [15:0]               lfsr_state
);

  localparam int PATH = MAX_MOVES + 1;

  typedef enum logic [2:0] {
    IDLE,
    OTHER,
    READ,
    WAIT,
    CHOOSE,
    STEP
  } state_t;

  function automatic logic [15:0] lfsr_advance(input logic [15:0] value);
    logic [15:0] next;
    next = value;
    for (int step = 0; step < 16; step++)
      next = {next[14:0], next[15] ^ next[13] ^ next[12] ^ next[10]};
    return next;
  endfunction

  // Free slots of a bucket, one bit each
  function automatic logic [SLOTS-1:0] free_slots(input logic [SLOTS*36-1:0] data);
    logic [SLOTS-1:0] free;
    for (int slot = 0; slot < SLOTS; slot++)
      free[slot] = !data[slot*36 + 35];
    return free;
  endfunction

  // At least a given number of free slots, written as logic so no adder
  // sits before the bank choice
  function automatic logic at_least(input logic [SLOTS-1:0] free, input int count);
    logic found;
    found = 1'b0;
    for (int pattern = 0; pattern < (1 << SLOTS); pattern++)
      if ($countones(SLOTS'(pattern)) == count && (SLOTS'(pattern) & ~free) == '0)
        found = 1'b1;
    return found;
  endfunction

  // More free slots in bank 1 than in bank 0
  function automatic logic emptier_bank1(input logic [SLOTS-1:0] free0, input logic [SLOTS-1:0] free1);
    logic emptier;
    emptier = 1'b0;
    for (int count = 1; count <= SLOTS; count++)
      emptier = emptier | (at_least(free1, count) && !at_least(free0, count));
    return emptier;
  endfunction

  function automatic logic [1:0] lowest_free(input logic [SLOTS*36-1:0] data);
    logic [1:0] slot_found;
    slot_found = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--)
      if (!data[slot*36 + 35])
        slot_found = 2'(slot);
    return slot_found;
  endfunction

  // Bucket in the other bank for the entry held in a slot
  function automatic logic [BUCKET_W-1:0] other_bucket(input logic bank, input logic [BUCKET_W-1:0] bucket,
                                                       input logic [35:0] content);
    ext_key_t key;
    if (EXTERNAL) begin
      key = content[34:15];
      return ext_bucket(!bank, key);
    end
    return int_other_bucket(bucket, content[34:14]);
  endfunction

  state_t                  state;
  logic [15:0]             lfsr;
  logic [4:0]              move;
  logic                    next_bank;
  logic [BUCKET_W-1:0]     next_bucket;
  logic                    last_bank;
  logic [BUCKET_W-1:0]     last_bucket;
  logic [35:0]             last_content;
  logic [SLOTS-1:0]        on_path;
  logic [1:0]              wait_count;
  logic [SLOTS-1:0][35:0]  bucket_read;
  logic                    has_free;
  logic [1:0]              free_slot;
  logic                    victim_found;
  logic [1:0]              victim_slot;
  logic [SLOTS-1:0]        free0;
  logic [SLOTS-1:0]        free1;
  logic                    bank1_first;
  logic [4:0]              scan_index;
  logic                    scanning;
  logic [2*SLOTS-1:0]      victim_select;
  logic [35:0]             victim_content;

  // Keep the path entries and the displaced contents in distributed RAM. The engine reads an
  // entry through entry_index while the planner is idle, and the planner reads one entry per
  // cycle for its own on-path check while it plans.
  typedef struct packed {
    logic                bank;
    logic [BUCKET_W-1:0] bucket;
    logic [1:0]          slot;
  } path_entry_t;

  path_entry_t      path [PATH];
  logic             path_write;
  logic [4:0]       path_index;
  path_entry_t      path_data;
  logic [4:0]       path_read_index;
  path_entry_t      path_read;

  always_ff @(posedge clk)
    if (path_write)
      path[path_index] <= path_data;

  assign path_read    = path[path_read_index];
  assign entry_bank   = path_read.bank;
  assign entry_bucket = path_read.bucket;
  assign entry_slot   = path_read.slot;

  // Only entries 0 to 15 are ever displaced, and each is read back only as the source of the
  // next entry, so one write port and one read port suffice.
  logic [35:0]      path_content [MAX_MOVES];
  logic             content_write;
  logic [3:0]       content_index;

  always_ff @(posedge clk)
    if (content_write)
      path_content[content_index] <= last_content;

  assign source_content = path_content[4'(entry_index - 5'd1)];

  assign lfsr_state  = lfsr;
  assign free0       = free_slots(data0);
  assign free1       = free_slots(data1);
  assign bank1_first = emptier_bank1(free0, free1);
  assign bucket_read = read_data[next_bank];

  // Mark the slots of the next bucket that are already on the path. The banks of a path
  // alternate, so only every second entry back from the next one can share its bucket, and
  // one of them is compared per cycle while the bucket is read.
  assign path_read_index = state == IDLE ? entry_index : scan_index;

  always_ff @(posedge clk)
    if (state == IDLE) begin
      on_path  <= '0;
      scanning <= 1'b0;
    end else if (state == OTHER) begin
      on_path    <= '0;
      scan_index <= move - 5'd2;
      scanning   <= move >= 5'd2;
    end else if (scanning) begin
      if (path_read.bank == next_bank && path_read.bucket == next_bucket)
        on_path[path_read.slot] <= 1'b1;
      scan_index <= scan_index - 5'd2;
      scanning   <= scan_index >= 5'd2;
    end

  // Choose the first slot from the LFSR start that is not on the path
  logic [1:0] start_slot;
  logic       choice_found;
  logic [1:0] choice_slot;

  assign start_slot = lfsr[1:0];

  always_comb begin
    choice_found = 1'b0;
    choice_slot  = start_slot;
    for (int offset = SLOTS - 1; offset >= 0; offset--)
      if (!on_path[2'(start_slot + 2'(offset))]) begin
        choice_found = 1'b1;
        choice_slot  = 2'(start_slot + 2'(offset));
      end
  end

  // Pick the victim's content with a one-hot mask over both banks, which takes fewer LUTs than
  // an 8:1 multiplexer
  logic [2*SLOTS*36-1:0] read_flat;

  assign read_flat = read_data;

  always_comb begin
    victim_content = '0;
    for (int entry = 0; entry < 2*SLOTS; entry++)
      victim_content = victim_content | (read_flat[entry*36 +: 36] & {36{victim_select[entry]}});
  end

  // Write a path entry when its slot is known
  always_comb begin
    path_write = 1'b0;
    path_index = move;
    path_data  = {next_bank, next_bucket, victim_slot};
    if (!rst && state == IDLE && start && (free0 != '0 || free1 != '0)) begin
      path_write = 1'b1;
      path_index = '0;
      path_data  = {bank1_first, bank1_first ? bucket1 : bucket0,
                    bank1_first ? lowest_free(data1) : lowest_free(data0)};
    end else if (!rst && state == CHOOSE && has_free) begin
      path_write     = 1'b1;
      path_data.slot = free_slot;
    end else if (!rst && state == STEP && victim_found) begin
      path_write = 1'b1;
    end
  end

  // Keep the content of the entry displaced last
  assign content_write = !rst && state == OTHER;
  assign content_index = 4'(move - 5'd1);

  always_ff @(posedge clk) begin
    done       <= 1'b0;
    read_valid <= 1'b0;
    if (rst) begin
      state   <= IDLE;
      lfsr    <= SEED;
      success <= 1'b0;
      moves   <= '0;
      move    <= '0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            move <= '0;
            if (free0 != '0 || free1 != '0) begin
              // place without a move in the emptier bucket, bank 0 on a tie
              moves   <= '0;
              success <= 1'b1;
              done    <= 1'b1;
            end else begin
              // read the first victim's bucket again, so every victim comes from one multiplexer
              next_bank   <= lfsr[2];
              next_bucket <= lfsr[2] ? bucket1 : bucket0;
              state       <= READ;
            end
          end

        // Find the other bucket of the entry at move - 1
        OTHER: begin
          next_bank   <= !last_bank;
          next_bucket <= other_bucket(last_bank, last_bucket, last_content);
          state       <= READ;
        end

        READ: begin
          read_valid  <= 1'b1;
          read_bank   <= next_bank;
          read_bucket <= next_bucket;
          wait_count  <= 2'(READ_LATENCY);
          state       <= WAIT;
        end

        // Wait for the bucket and for the end of the path compare
        WAIT:
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else if (!scanning) begin
            has_free  <= free_slots(bucket_read) != '0;
            free_slot <= lowest_free(bucket_read);
            state     <= CHOOSE;
          end

        CHOOSE: begin
          victim_found  <= choice_found;
          victim_slot   <= choice_slot;
          victim_select <= 8'(1) << {next_bank, choice_slot};
          if (has_free) begin
            moves   <= move;
            success <= 1'b1;
            done    <= 1'b1;
            state   <= IDLE;
          end else if (move == 5'(MAX_MOVES)) begin
            success <= 1'b0;
            done    <= 1'b1;
            state   <= IDLE;
          end else begin
            lfsr  <= lfsr_advance(lfsr);
            state <= STEP;
          end
        end

        // Take the next victim, or give up when every slot is on the path. The bucket is
        // still addressed, so its data is still valid here.
        STEP:
          if (!victim_found) begin
            success <= 1'b0;
            done    <= 1'b1;
            state   <= IDLE;
          end else begin
            last_bank    <= next_bank;
            last_bucket  <= next_bucket;
            last_content <= victim_content;
            move         <= move + 1'b1;
            state        <= OTHER;
          end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
