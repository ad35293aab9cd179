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

  // reads of further buckets, data READ_LATENCY cycles after the request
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

  // path registers
  logic [PATH-1:0]                path_bank;
  logic [PATH-1:0][BUCKET_W-1:0]  path_bucket;
  logic [PATH-1:0][1:0]           path_slot;

  assign entry_bank    = path_bank[entry_index];
  assign entry_bucket  = path_bucket[entry_index];
  assign entry_slot    = path_slot[entry_index];

  // Keep the victims in distributed RAM. Only entries 0 to 15 are ever
  // displaced, and each is read back only as the source of the next entry,
  // so one write port and one read port suffice.
  logic [35:0]      path_content [MAX_MOVES];
  logic             content_write;
  logic [3:0]       content_index;
  logic [35:0]      content_data;

  always_ff @(posedge clk)
    if (content_write)
      path_content[content_index] <= content_data;

  assign source_content = path_content[4'(entry_index - 5'd1)];

  state_t                  state;
  logic [15:0]             lfsr;
  logic [4:0]              move;
  logic                    next_bank;
  logic [BUCKET_W-1:0]     next_bucket;
  logic [SLOTS-1:0]        on_path;
  logic [1:0]              wait_count;
  logic [SLOTS-1:0][35:0]  bucket_data;
  logic                    has_free;
  logic [1:0]              free_slot;
  logic                    victim_found;
  logic [1:0]              victim_slot;
  logic [SLOTS-1:0]        free0;
  logic [SLOTS-1:0]        free1;
  logic                    bank1_first;
  logic                    last_bank;
  logic [BUCKET_W-1:0]     last_bucket;
  logic [35:0]             last_content;

  assign lfsr_state = lfsr;
  assign free0       = free_slots(data0);
  assign free1       = free_slots(data1);
  assign bank1_first = emptier_bank1(free0, free1);

  // Mark the path entries in the next bucket, then the slots they hold. The
  // two steps are registered apart because the comparators span 17 entries.
  logic [PATH-1:0]  path_used;
  logic [PATH-1:0]  path_hit;
  logic [PATH-1:0]  entry_hit;
  logic [SLOTS-1:0] hit_slots;

  always_comb begin
    for (int entry = 0; entry < PATH; entry++)
      entry_hit[entry] = path_used[entry] && path_bank[entry] == next_bank &&
                         path_bucket[entry] == next_bucket;
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit_slots[slot] = 1'b0;
      for (int entry = 0; entry < PATH; entry++)
        hit_slots[slot] = hit_slots[slot] | (path_hit[entry] && path_slot[entry] == 2'(slot));
    end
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

  always_comb begin
    content_write = 1'b0;
    content_index = '0;
    content_data  = lfsr[2] ? data1[lfsr[1:0]] : data0[lfsr[1:0]];
    if (!rst && state == IDLE && start && free0 == '0 && free1 == '0) begin
      content_write = 1'b1;
    end else if (!rst && state == STEP && victim_found) begin
      content_write = 1'b1;
      content_index = 4'(move);
      content_data  = bucket_data[victim_slot];
    end
  end

  always_ff @(posedge clk) begin
    done       <= 1'b0;
    read_valid <= 1'b0;
    if (rst) begin
      state   <= IDLE;
      lfsr    <= SEED;
      success <= 1'b0;
      moves   <= '0;
      move    <= '0;
      path_used <= '0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            move <= '0;
            if (free0 != '0 || free1 != '0) begin
              // place without a move in the emptier bucket, bank 0 on a tie
              path_bank[0]   <= bank1_first;
              path_bucket[0] <= bank1_first ? bucket1 : bucket0;
              path_slot[0]   <= bank1_first ? lowest_free(data1) : lowest_free(data0);
              moves          <= '0;
              success        <= 1'b1;
              done           <= 1'b1;
            end else begin
              // first victim from either candidate bucket
              path_bank[0]    <= lfsr[2];
              path_bucket[0]  <= lfsr[2] ? bucket1 : bucket0;
              path_slot[0]    <= lfsr[1:0];
              last_bank       <= lfsr[2];
              last_bucket     <= lfsr[2] ? bucket1 : bucket0;
              last_content    <= lfsr[2] ? data1[lfsr[1:0]] : data0[lfsr[1:0]];
              lfsr            <= lfsr_advance(lfsr);
              move            <= 5'd1;
              path_used       <= PATH'(1);
              state           <= OTHER;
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
          path_hit    <= entry_hit;
          wait_count  <= 2'(READ_LATENCY);
          state       <= WAIT;
        end

        WAIT: begin
          on_path <= hit_slots;
          if (wait_count == 0) begin
            bucket_data <= read_data[next_bank];
            has_free    <= free_slots(read_data[next_bank]) != '0;
            free_slot   <= lowest_free(read_data[next_bank]);
            state       <= CHOOSE;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end

        CHOOSE: begin
          path_bank[move]   <= next_bank;
          path_bucket[move] <= next_bucket;
          victim_found      <= choice_found;
          victim_slot       <= choice_slot;
          if (has_free) begin
            path_slot[move] <= free_slot;
            moves           <= move;
            success         <= 1'b1;
            done            <= 1'b1;
            state           <= IDLE;
          end else if (move == 5'(MAX_MOVES)) begin
            success <= 1'b0;
            done    <= 1'b1;
            state   <= IDLE;
          end else begin
            lfsr  <= lfsr_advance(lfsr);
            state <= STEP;
          end
        end

        // Take the next victim, or give up when every slot is on the path
        STEP:
          if (!victim_found) begin
            success <= 1'b0;
            done    <= 1'b1;
            state   <= IDLE;
          end else begin
            path_slot[move]    <= victim_slot;
            path_used[move]    <= 1'b1;
            last_bank          <= next_bank;
            last_bucket        <= next_bucket;
            last_content       <= bucket_data[victim_slot];
            move               <= move + 1'b1;
            state              <= OTHER;
          end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
