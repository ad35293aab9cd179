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
  output logic [35:0]               entry_content,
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

  function automatic logic [2:0] free_count(input logic [SLOTS*36-1:0] data);
    logic [2:0] count;
    count = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      count = count + 3'(!data[slot*36 + 35]);
    return count;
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
  logic [PATH-1:0][35:0]          path_content;

  assign entry_bank    = path_bank[entry_index];
  assign entry_bucket  = path_bucket[entry_index];
  assign entry_slot    = path_slot[entry_index];
  assign entry_content = path_content[entry_index];

  // Read the entry that moves into entry_index
  always_comb begin
    source_content = path_content[0];
    for (int entry = 1; entry < PATH; entry++)
      if (entry_index == 5'(entry))
        source_content = path_content[entry - 1];
  end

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
  logic [2:0]              free0;
  logic [2:0]              free1;
  logic                    last_bank;
  logic [BUCKET_W-1:0]     last_bucket;
  logic [35:0]             last_content;

  assign lfsr_state = lfsr;
  assign free0      = free_count(data0);
  assign free1      = free_count(data1);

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
            if (free0 != 0 || free1 != 0) begin
              // place without a move in the emptier bucket, bank 0 on a tie
              path_bank[0]   <= free1 > free0;
              path_bucket[0] <= (free1 > free0) ? bucket1 : bucket0;
              path_slot[0]   <= (free1 > free0) ? lowest_free(data1) : lowest_free(data0);
              moves          <= '0;
              success        <= 1'b1;
              done           <= 1'b1;
            end else begin
              // first victim from either candidate bucket
              path_bank[0]    <= lfsr[2];
              path_bucket[0]  <= lfsr[2] ? bucket1 : bucket0;
              path_slot[0]    <= lfsr[1:0];
              path_content[0] <= lfsr[2] ? data1[lfsr[1:0]] : data0[lfsr[1:0]];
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
            has_free    <= free_count(read_data[next_bank]) != 0;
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
            path_content[move] <= bucket_data[victim_slot];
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
