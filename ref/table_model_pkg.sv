// Binding table model

package table_model_pkg;

  import cgnat_pkg::*;
  import h3_tables_pkg::*;

  localparam int PORT_WORDS   = 2048;
  localparam int PORT_PROBES  = 16;
  localparam int LFSR_W       = 16;
  localparam int LFSR_ADVANCE = 16;
  localparam int PATH_LENGTH  = MAX_MOVES + 1;

  localparam logic [PTR_W-1:0] NULL_PTR = '1;

  localparam logic [LFSR_W-1:0] PORT_LFSR_SEED       = 16'hACE1;
  localparam logic [LFSR_W-1:0] INT_VICTIM_LFSR_SEED = 16'h1D0B;
  localparam logic [LFSR_W-1:0] EXT_VICTIM_LFSR_SEED = 16'h7A35;

  // Step x^16 + x^14 + x^13 + x^11 + 1 once, shifting towards the MSB
  function automatic logic [LFSR_W-1:0] lfsr_step(input logic [LFSR_W-1:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Advance 16 steps per use, so consecutive uses share no bits
  function automatic logic [LFSR_W-1:0] lfsr_advance(input logic [LFSR_W-1:0] state);
    logic [LFSR_W-1:0] next;
    int step;
    next = state;
    for (step = 0; step < LFSR_ADVANCE; step++)
      next = lfsr_step(next);
    return next;
  endfunction

  function automatic int_key_t record_int_key(input record_t record);
    int_key_t key;
    key.addr  = record.int_addr;
    key.port  = record.int_port;
    key.proto = record.proto;
    return key;
  endfunction

  function automatic ext_key_t record_ext_key(input record_t record);
    ext_key_t key;
    key.addr_index = record.ext_index;
    key.port       = record.ext_port;
    key.proto      = record.proto;
    return key;
  endfunction

  function automatic ext_key_t ext_slot_key(input ext_slot_t slot);
    ext_key_t key;
    key.addr_index = slot.addr_index;
    key.port       = slot.port;
    key.proto      = slot.proto;
    return key;
  endfunction

  function automatic logic [BUCKET_W-1:0] int_bucket_of(input int bank, input int_key_t key);
    return (bank != 0) ? int_bucket1(key) : int_bucket0(key);
  endfunction

  function automatic logic [BUCKET_W-1:0] ext_bucket_of(input int bank, input ext_key_t key);
    return ext_bucket(bank != 0, key);
  endfunction

  // Model state lives at package scope, because Icarus aliases the elements
  // of unpacked arrays declared inside a class. Build one table_model only.
  int_slot_t        model_int_table [2][NUM_BUCKETS][SLOTS];
  ext_slot_t        model_ext_table [2][NUM_BUCKETS][SLOTS];
  record_t          model_pool [NUM_RECORDS];
  logic [31:0]      model_port_map [NUM_EXT_ADDR][PORT_WORDS];
  logic [PTR_W-1:0] model_quarantine_ptr [QUARANTINE];
  int unsigned      model_quarantine_release [QUARANTINE];
  // cuckoo paths of the current insert, index 0 internal, 1 external
  int               model_path_bank [2][PATH_LENGTH];
  int               model_path_bucket [2][PATH_LENGTH];
  int               model_path_slot [2][PATH_LENGTH];
  int               model_path_moves [2];
  byte              model_check_int_refs [NUM_RECORDS];
  byte              model_check_ext_refs [NUM_RECORDS];
  bit               model_check_free [NUM_RECORDS];
  logic [31:0]      model_check_map [NUM_EXT_ADDR][PORT_WORDS];

  // Every memory is reached through the read_ and write_ methods with plain
  // integer indexes, because Icarus rejects a select below an array element.
  class table_model;

    // configuration
    int port_lo;
    int port_hi;

    // record allocation
    logic [PTR_W-1:0] free_head;
    int               high_water;
    int               quarantine_head;
    int               quarantine_count;
    int unsigned      operations;

    // pseudo-random sources
    logic [LFSR_W-1:0] port_lfsr;
    logic [LFSR_W-1:0] int_victim_lfsr;
    logic [LFSR_W-1:0] ext_victim_lfsr;

    // figures of the last insert
    int last_int_moves;
    int last_ext_moves;
    int last_port_probes;
    bit last_port_kept;
    int last_int_bank;
    int last_int_bucket;
    int last_int_slot;
    int last_ext_bank;
    int last_ext_bucket;
    int last_ext_slot;

    // check() scratch
    int          check_reports;
    int          check_errors;
    int          check_live;
    int          check_freed;

    function new();
      port_lo = 1024;
      port_hi = 65535;
      clear();
    endfunction

    // ------------------------------------------------------------------
    // memories

    function int_slot_t read_int(int bank, int bucket, int slot);
      return model_int_table[bank][bucket][slot];
    endfunction

    function void write_int(int bank, int bucket, int slot, int_slot_t value);
      model_int_table[bank][bucket][slot] = value;
    endfunction

    function ext_slot_t read_ext(int bank, int bucket, int slot);
      return model_ext_table[bank][bucket][slot];
    endfunction

    function void write_ext(int bank, int bucket, int slot, ext_slot_t value);
      model_ext_table[bank][bucket][slot] = value;
    endfunction

    function record_t read_record(int ptr);
      return model_pool[ptr];
    endfunction

    function void write_record(int ptr, record_t value);
      model_pool[ptr] = value;
    endfunction

    function logic [31:0] read_port_word(int addr, int word);
      return model_port_map[addr][word];
    endfunction

    function void write_port_word(int addr, int word, logic [31:0] value);
      model_port_map[addr][word] = value;
    endfunction

    // ------------------------------------------------------------------
    // configuration and reset

    function void set_port_range(int lo, int hi);
      if (lo < 0 || lo > 65535 || hi < 0 || hi > 65535) begin
        $display("table_model: error: port range %0d..%0d rejected", lo, hi);
        return;
      end
      port_lo = lo;
      port_hi = hi;
    endfunction

    // Core-reset sweep: empty every memory and restart every counter and LFSR
    function void clear();
      int bank;
      int bucket;
      int slot;
      int ptr;
      int addr;
      int word;

      for (bank = 0; bank < 2; bank++)
        for (bucket = 0; bucket < NUM_BUCKETS; bucket++)
          for (slot = 0; slot < SLOTS; slot++) begin
            write_int(bank, bucket, slot, '0);
            write_ext(bank, bucket, slot, '0);
          end
      for (ptr = 0; ptr < NUM_RECORDS; ptr++)
        write_record(ptr, '0);
      for (addr = 0; addr < NUM_EXT_ADDR; addr++)
        for (word = 0; word < PORT_WORDS; word++)
          write_port_word(addr, word, '0);

      free_head        = NULL_PTR;
      high_water       = 0;
      quarantine_head  = 0;
      quarantine_count = 0;
      operations       = 0;
      for (ptr = 0; ptr < QUARANTINE; ptr++) begin
        model_quarantine_ptr[ptr]     = '0;
        model_quarantine_release[ptr] = 0;
      end

      port_lfsr       = PORT_LFSR_SEED;
      int_victim_lfsr = INT_VICTIM_LFSR_SEED;
      ext_victim_lfsr = EXT_VICTIM_LFSR_SEED;

      for (bank = 0; bank < 2; bank++) begin
        model_path_moves[bank] = 0;
        for (slot = 0; slot < PATH_LENGTH; slot++) begin
          model_path_bank[bank][slot]   = 0;
          model_path_bucket[bank][slot] = 0;
          model_path_slot[bank][slot]   = 0;
        end
      end
      clear_figures();

      for (ptr = 0; ptr < NUM_RECORDS; ptr++) begin
        model_check_int_refs[ptr] = 0;
        model_check_ext_refs[ptr] = 0;
        model_check_free[ptr]     = 0;
      end
      for (addr = 0; addr < NUM_EXT_ADDR; addr++)
        for (word = 0; word < PORT_WORDS; word++)
          model_check_map[addr][word] = '0;
      check_reports = 0;
      check_errors  = 0;
      check_live    = 0;
      check_freed   = 0;
    endfunction

    function void clear_figures();
      last_int_moves   = 0;
      last_ext_moves   = 0;
      last_port_probes = 0;
      last_port_kept   = 0;
      last_int_bank    = 0;
      last_int_bucket  = 0;
      last_int_slot    = 0;
      last_ext_bank    = 0;
      last_ext_bucket  = 0;
      last_ext_slot    = 0;
    endfunction

    // ------------------------------------------------------------------
    // state accessors

    function int_slot_t get_int_slot(int bank, int bucket, int slot);
      return read_int(bank, bucket, slot);
    endfunction

    function ext_slot_t get_ext_slot(int bank, int bucket, int slot);
      return read_ext(bank, bucket, slot);
    endfunction

    function record_t get_record(int ptr);
      return read_record(ptr);
    endfunction

    function logic [31:0] get_port_word(int addr, int word);
      return read_port_word(addr, word);
    endfunction

    function bit port_in_use(int addr, int port);
      logic [31:0] word;
      word = read_port_word(addr, port / 32);
      return word[port % 32];
    endfunction

    function int get_high_water();
      return high_water;
    endfunction

    function logic [PTR_W-1:0] get_free_head();
      return free_head;
    endfunction

    function int get_quarantine_count();
      return quarantine_count;
    endfunction

    function int unsigned get_operations();
      return operations;
    endfunction

    function int bound_count();
      int count;
      int ptr;
      count = 0;
      for (ptr = 0; ptr < high_water; ptr++)
        if (record_valid(ptr))
          count++;
      return count;
    endfunction

    // ------------------------------------------------------------------
    // lookups

    function lookup_resp_t lookup_int(int_key_t key);
      lookup_resp_t response;
      logic [TAG_W-1:0] tag;
      int_slot_t entry;
      record_t record;
      int bank;
      int slot;

      response        = '0;
      response.valid  = 1'b1;
      response.result = RESULT_MISS;
      tag             = int_tag(key);

      // take the first tag match whose record holds the key
      for (bank = 0; bank < 2; bank++)
        for (slot = 0; slot < SLOTS; slot++) begin
          entry = read_int(bank, int'(int_bucket_of(bank, key)), slot);
          if (response.result == RESULT_MISS && entry.valid && entry.tag == tag) begin
            record = read_record(int'(entry.ptr));
            if (record.valid && record_int_key(record) == key) begin
              response.result = RESULT_HIT;
              response.ptr    = entry.ptr;
              response.record = record;
            end
          end
        end
      return response;
    endfunction

    function lookup_resp_t lookup_ext(ext_key_t key);
      lookup_resp_t response;
      ext_slot_t entry;
      record_t record;
      int bank;
      int slot;

      response        = '0;
      response.valid  = 1'b1;
      response.result = RESULT_MISS;

      for (bank = 0; bank < 2; bank++)
        for (slot = 0; slot < SLOTS; slot++) begin
          entry = read_ext(bank, int'(ext_bucket_of(bank, key)), slot);
          if (response.result == RESULT_MISS && entry.valid && ext_slot_key(entry) == key) begin
            record = read_record(int'(entry.ptr));
            if (record.valid && record_ext_key(record) == key) begin
              response.result = RESULT_HIT;
              response.ptr    = entry.ptr;
              response.record = record;
            end
          end
        end
      return response;
    endfunction

    // ------------------------------------------------------------------
    // record pool

    function bit record_valid(int ptr);
      record_t record;
      record = read_record(ptr);
      return record.valid;
    endfunction

    function bit record_live(int ptr);
      return ptr < high_water && record_valid(ptr);
    endfunction

    // Free records carry the next free pointer in int_addr
    function logic [PTR_W-1:0] next_free(int ptr);
      record_t record;
      record = read_record(ptr);
      return record.int_addr[PTR_W-1:0];
    endfunction

    function bit record_available();
      return free_head != NULL_PTR || high_water < NUM_RECORDS;
    endfunction

    function logic [PTR_W-1:0] take_record();
      logic [PTR_W-1:0] ptr;
      if (free_head != NULL_PTR) begin
        ptr       = free_head;
        free_head = next_free(int'(ptr));
      end else begin
        ptr        = PTR_W'(high_water);
        high_water = high_water + 1;
      end
      return ptr;
    endfunction

    function void free_record(logic [PTR_W-1:0] ptr);
      record_t link;
      link = '0;
      link.int_addr[PTR_W-1:0] = free_head;
      write_record(int'(ptr), link);
      free_head = ptr;
    endfunction

    // Release the record deleted 64 operations ago, at most one per operation
    function void begin_operation();
      if (quarantine_count > 0 && model_quarantine_release[quarantine_head] <= operations) begin
        free_record(model_quarantine_ptr[quarantine_head]);
        quarantine_head  = (quarantine_head + 1) % QUARANTINE;
        quarantine_count = quarantine_count - 1;
      end
    endfunction

    function void end_operation();
      operations = operations + 1;
    endfunction

    function void quarantine(logic [PTR_W-1:0] ptr);
      int tail;
      tail = (quarantine_head + quarantine_count) % QUARANTINE;
      model_quarantine_ptr[tail]     = ptr;
      model_quarantine_release[tail] = operations + QUARANTINE;
      quarantine_count         = quarantine_count + 1;
    endfunction

    // ------------------------------------------------------------------
    // port allocator

    function bit port_in_range(int port);
      return port >= port_lo && port <= port_hi;
    endfunction

    function int range_words();
      return port_hi / 32 - port_lo / 32 + 1;
    endfunction

    // Clear the bits of the end words that fall outside the range
    function logic [31:0] word_range_mask(int word);
      logic [31:0] mask;
      mask = '1;
      if (word == port_lo / 32)
        mask = mask & ~((32'h1 << (port_lo % 32)) - 32'h1);
      if (word == port_hi / 32 && port_hi % 32 != 31)
        mask = mask & ((32'h1 << (port_hi % 32 + 1)) - 32'h1);
      return mask;
    endfunction

    // Fold the LFSR into the range with one conditional subtraction
    function int start_word();
      int words;
      int mask;
      int offset;
      words = range_words();
      mask  = 1;
      while (mask < words)
        mask = mask * 2;
      mask   = mask - 1;
      offset = int'(port_lfsr[10:0]) & mask;
      if (offset >= words)
        offset = offset - words;
      port_lfsr = lfsr_advance(port_lfsr);
      return port_lo / 32 + offset;
    endfunction

    function void set_port(int addr, int port, bit value);
      logic [31:0] word;
      word = read_port_word(addr, port / 32);
      word[port % 32] = value;
      write_port_word(addr, port / 32, word);
    endfunction

    function int lowest_set(logic [31:0] bits);
      int index;
      int found;
      found = -1;
      for (index = 31; index >= 0; index--)
        if (bits[index])
          found = index;
      return found;
    endfunction

    // Take the internal port if it is free, else probe words from the LFSR
    // start. Returns the port, or -1 when every probed word is full.
    function int allocate_port(int addr, int preferred);
      logic [31:0] free_bits;
      int word;
      int probes;
      int probe;
      int port;

      last_port_probes = 0;
      last_port_kept   = 0;

      // keep the internal port
      if (port_in_range(preferred) && !port_in_use(addr, preferred)) begin
        set_port(addr, preferred, 1'b1);
        last_port_kept = 1;
        return preferred;
      end

      // an empty range gives no port and leaves the LFSR alone
      if (port_lo > port_hi)
        return -1;

      // probe words, lowest free bit of the first word with one
      word   = start_word();
      probes = (range_words() < PORT_PROBES) ? range_words() : PORT_PROBES;
      port   = -1;
      for (probe = 0; probe < probes; probe++)
        if (port < 0) begin
          last_port_probes = probe + 1;
          free_bits = ~read_port_word(addr, word) & word_range_mask(word);
          if (free_bits != 0)
            port = word * 32 + lowest_set(free_bits);
          else
            word = (word == port_hi / 32) ? port_lo / 32 : word + 1;
        end
      if (port >= 0)
        set_port(addr, port, 1'b1);
      return port;
    endfunction

    function void release_port(int addr, int port);
      set_port(addr, port, 1'b0);
    endfunction

    // ------------------------------------------------------------------
    // buckets of either index (0 internal, 1 external)

    function bit slot_valid(int index, int bank, int bucket, int slot);
      int_slot_t int_entry;
      ext_slot_t ext_entry;
      int_entry = read_int(bank, bucket, slot);
      ext_entry = read_ext(bank, bucket, slot);
      return (index == 0) ? int_entry.valid : ext_entry.valid;
    endfunction

    // Bucket in the other bank for the entry held at bank/bucket/slot
    function int other_bucket(int index, int bank, int bucket, int slot);
      int_slot_t int_entry;
      ext_slot_t ext_entry;
      int_entry = read_int(bank, bucket, slot);
      ext_entry = read_ext(bank, bucket, slot);
      if (index == 0)
        return int'(int_other_bucket(BUCKET_W'(bucket), int_entry.tag));
      return int'(ext_bucket_of(1 - bank, ext_slot_key(ext_entry)));
    endfunction

    function int free_slots(int index, int bank, int bucket);
      int count;
      int slot;
      count = 0;
      for (slot = 0; slot < SLOTS; slot++)
        if (!slot_valid(index, bank, bucket, slot))
          count++;
      return count;
    endfunction

    function int lowest_free_slot(int index, int bank, int bucket);
      int found;
      int slot;
      found = -1;
      for (slot = SLOTS - 1; slot >= 0; slot--)
        if (!slot_valid(index, bank, bucket, slot))
          found = slot;
      return found;
    endfunction

    function bit on_path(int index, int length, int bank, int bucket, int slot);
      bit found;
      int step;
      found = 0;
      for (step = 0; step < length; step++)
        if (model_path_bank[index][step] == bank && model_path_bucket[index][step] == bucket &&
            model_path_slot[index][step] == slot)
          found = 1;
      return found;
    endfunction

    function logic [LFSR_W-1:0] take_victim_bits(int index);
      logic [LFSR_W-1:0] value;
      if (index == 0) begin
        value           = int_victim_lfsr;
        int_victim_lfsr = lfsr_advance(int_victim_lfsr);
      end else begin
        value           = ext_victim_lfsr;
        ext_victim_lfsr = lfsr_advance(ext_victim_lfsr);
      end
      return value;
    endfunction

    // Plan the placement by reading only. Path entry 0 is the slot of the new
    // entry, entry k is the slot that the entry now at k-1 moves into, and
    // the last entry (path_moves) is a free slot.
    function bit plan_path(int index, int bucket0, int bucket1);
      int free0;
      int free1;
      int bank;
      int bucket;
      int slot;
      int chosen;
      int offset;
      int move;
      int done;
      logic [LFSR_W-1:0] bits;

      // place without a move in the emptier bucket, bank 0 on a tie
      free0 = free_slots(index, 0, bucket0);
      free1 = free_slots(index, 1, bucket1);
      if (free0 > 0 || free1 > 0) begin
        bank   = (free1 > free0) ? 1 : 0;
        bucket = (bank != 0) ? bucket1 : bucket0;
        model_path_bank[index][0]   = bank;
        model_path_bucket[index][0] = bucket;
        model_path_slot[index][0]   = lowest_free_slot(index, bank, bucket);
        model_path_moves[index]     = 0;
        return 1;
      end

      // first victim from either candidate bucket
      bits = take_victim_bits(index);
      model_path_bank[index][0]   = int'(bits[2]);
      model_path_bucket[index][0] = bits[2] ? bucket1 : bucket0;
      model_path_slot[index][0]   = int'(bits[1:0]);

      // walk until a displaced entry finds a free slot in its other bucket
      done = 0;
      for (move = 1; move <= MAX_MOVES; move++)
        if (done == 0) begin
          bank   = 1 - model_path_bank[index][move-1];
          bucket = other_bucket(index, model_path_bank[index][move-1], model_path_bucket[index][move-1],
                                model_path_slot[index][move-1]);
          slot   = lowest_free_slot(index, bank, bucket);
          model_path_bank[index][move]   = bank;
          model_path_bucket[index][move] = bucket;
          if (slot >= 0) begin
            model_path_slot[index][move] = slot;
            model_path_moves[index]      = move;
            done = 1;
          end else if (move == MAX_MOVES) begin
            done = -1;
          end else begin
            // next victim, skipping slots already on the path
            bits   = take_victim_bits(index);
            chosen = -1;
            for (offset = 0; offset < SLOTS; offset++)
              if (chosen < 0 && !on_path(index, move, bank, bucket, (int'(bits[1:0]) + offset) % SLOTS))
                chosen = (int'(bits[1:0]) + offset) % SLOTS;
            if (chosen < 0)
              done = -1;
            else
              model_path_slot[index][move] = chosen;
          end
        end
      return done > 0;
    endfunction

    // Move the displaced entries last first, so every entry stays readable
    function void apply_moves(int index);
      int step;
      int from_bank;
      int from_bucket;
      int from_slot;
      int to_bank;
      int to_bucket;
      int to_slot;
      for (step = model_path_moves[index]; step >= 1; step--) begin
        from_bank   = model_path_bank[index][step-1];
        from_bucket = model_path_bucket[index][step-1];
        from_slot   = model_path_slot[index][step-1];
        to_bank     = model_path_bank[index][step];
        to_bucket   = model_path_bucket[index][step];
        to_slot     = model_path_slot[index][step];
        if (index == 0)
          write_int(to_bank, to_bucket, to_slot, read_int(from_bank, from_bucket, from_slot));
        else
          write_ext(to_bank, to_bucket, to_slot, read_ext(from_bank, from_bucket, from_slot));
      end
    endfunction

    // ------------------------------------------------------------------
    // insert

    function insert_resp_t insert(int_key_t key, logic [1:0] sub_port, logic [1:0] ext_index);
      insert_resp_t response;
      logic [TAG_W-1:0] tag;
      int_slot_t int_entry;
      ext_slot_t ext_entry;
      ext_key_t ext_key;
      record_t record;
      logic [PTR_W-1:0] ptr;
      int port;
      int bank;
      int slot;
      int bucket;

      begin_operation();
      clear_figures();
      response        = '0;
      response.valid  = 1'b1;
      response.result = INSERT_FAILED;
      response.fail   = FAIL_NONE;
      tag             = int_tag(key);

      // return an existing binding, reading tag matches in slot order
      for (bank = 0; bank < 2; bank++)
        for (slot = 0; slot < SLOTS; slot++) begin
          bucket    = int'(int_bucket_of(bank, key));
          int_entry = read_int(bank, bucket, slot);
          if (response.result == INSERT_FAILED && int_entry.valid && int_entry.tag == tag) begin
            record = read_record(int'(int_entry.ptr));
            if (record.valid && record_int_key(record) == key) begin
              response.result = INSERT_EXISTING;
              response.ptr    = int_entry.ptr;
              response.record = record;
              last_int_bank   = bank;
              last_int_bucket = bucket;
              last_int_slot   = slot;
            end
          end
        end
      if (response.result == INSERT_EXISTING) begin
        end_operation();
        return response;
      end

      // check for a record before touching the bitmaps
      if (!record_available()) begin
        response.fail = FAIL_NO_RECORD;
        end_operation();
        return response;
      end

      // allocate the external port
      port = allocate_port(int'(ext_index), int'(key.port));
      if (port < 0) begin
        response.fail = FAIL_NO_PORT;
        end_operation();
        return response;
      end
      ext_key.addr_index = ext_index;
      ext_key.port       = 16'(port);
      ext_key.proto      = key.proto;

      // plan both cuckoo paths, internal first
      if (plan_path(0, int'(int_bucket_of(0, key)), int'(int_bucket_of(1, key))) == 0 ||
          plan_path(1, int'(ext_bucket_of(0, ext_key)), int'(ext_bucket_of(1, ext_key))) == 0) begin
        release_port(int'(ext_index), port);
        response.fail = FAIL_NO_SLOT;
        end_operation();
        return response;
      end

      // write the record
      ptr              = take_record();
      record           = '0;
      record.valid     = 1'b1;
      record.sub_port  = sub_port;
      record.ext_index = ext_index;
      record.ext_port  = 16'(port);
      record.proto     = key.proto;
      record.int_port  = key.port;
      record.int_addr  = key.addr;
      write_record(int'(ptr), record);

      // move displaced entries, external index first
      apply_moves(1);
      apply_moves(0);

      // commit both slots together
      int_entry       = '0;
      int_entry.valid = 1'b1;
      int_entry.tag   = tag;
      int_entry.ptr   = ptr;
      write_int(model_path_bank[0][0], model_path_bucket[0][0], model_path_slot[0][0], int_entry);

      ext_entry            = '0;
      ext_entry.valid      = 1'b1;
      ext_entry.addr_index = ext_index;
      ext_entry.port       = 16'(port);
      ext_entry.proto      = key.proto;
      ext_entry.ptr        = ptr;
      write_ext(model_path_bank[1][0], model_path_bucket[1][0], model_path_slot[1][0], ext_entry);

      last_int_moves  = model_path_moves[0];
      last_ext_moves  = model_path_moves[1];
      last_int_bank   = model_path_bank[0][0];
      last_int_bucket = model_path_bucket[0][0];
      last_int_slot   = model_path_slot[0][0];
      last_ext_bank   = model_path_bank[1][0];
      last_ext_bucket = model_path_bucket[1][0];
      last_ext_slot   = model_path_slot[1][0];

      response.result = INSERT_NEW;
      response.ptr    = ptr;
      response.record = record;
      end_operation();
      return response;
    endfunction

    // ------------------------------------------------------------------
    // delete

    function void delete_binding(logic [PTR_W-1:0] ptr);
      record_t record;
      int_key_t int_key;
      ext_key_t ext_key;
      int_slot_t int_entry;
      ext_slot_t ext_entry;
      int bank;
      int slot;
      int int_bucket;
      int ext_bucket_index;

      begin_operation();
      if (record_live(int'(ptr))) begin
        record  = read_record(int'(ptr));
        int_key = record_int_key(record);
        ext_key = record_ext_key(record);

        // clear both slots, found by pointer, together
        for (bank = 0; bank < 2; bank++)
          for (slot = 0; slot < SLOTS; slot++) begin
            int_bucket       = int'(int_bucket_of(bank, int_key));
            ext_bucket_index = int'(ext_bucket_of(bank, ext_key));
            int_entry        = read_int(bank, int_bucket, slot);
            ext_entry        = read_ext(bank, ext_bucket_index, slot);
            if (int_entry.valid && int_entry.ptr == ptr)
              write_int(bank, int_bucket, slot, '0);
            if (ext_entry.valid && ext_entry.ptr == ptr)
              write_ext(bank, ext_bucket_index, slot, '0);
          end

        // release the port, then hold the record back
        release_port(int'(record.ext_index), int'(record.ext_port));
        record.valid = 1'b0;
        write_record(int'(ptr), record);
        quarantine(ptr);
      end
      end_operation();
    endfunction

    // ------------------------------------------------------------------
    // invariant check

    function int count_int_copies(int_key_t key);
      int_slot_t entry;
      logic [TAG_W-1:0] tag;
      int buckets [2];
      int copies;
      int bank;
      int slot;
      copies     = 0;
      tag        = int_tag(key);
      buckets[0] = int'(int_bucket0(key));
      buckets[1] = int'(int_other_bucket(BUCKET_W'(buckets[0]), tag));
      for (bank = 0; bank < 2; bank++)
        for (slot = 0; slot < SLOTS; slot++) begin
          entry = read_int(bank, buckets[bank], slot);
          if (entry.valid && entry.tag == tag && record_live(int'(entry.ptr)))
            if (record_int_key(read_record(int'(entry.ptr))) == key)
              copies++;
        end
      return copies;
    endfunction

    function int count_ext_copies(ext_key_t key);
      ext_slot_t entry;
      int buckets [2];
      int copies;
      int bank;
      int slot;
      copies     = 0;
      buckets[0] = int'(ext_bucket_of(0, key));
      buckets[1] = int'(ext_bucket_of(1, key));
      for (bank = 0; bank < 2; bank++)
        for (slot = 0; slot < SLOTS; slot++) begin
          entry = read_ext(bank, buckets[bank], slot);
          if (entry.valid && ext_slot_key(entry) == key)
            copies++;
        end
      return copies;
    endfunction

    // Returns the number of violations of the table invariants
    function int check();
      check_errors  = 0;
      check_reports = 0;
      check_live    = 0;
      check_freed   = 0;
      check_clear_scratch();
      check_slots();
      check_records();
      check_bitmaps();
      check_free_list();
      if (check_reports > 10)
        $display("table_model: check: %0d further violations not shown", check_reports - 10);
      return check_errors;
    endfunction

    function void violation(string text);
      if (check_reports < 10)
        $display("table_model: check: %s", text);
      check_reports = check_reports + 1;
      check_errors  = check_errors + 1;
    endfunction

    function void check_clear_scratch();
      int ptr;
      int addr;
      int word;
      for (ptr = 0; ptr < NUM_RECORDS; ptr++) begin
        model_check_int_refs[ptr] = 0;
        model_check_ext_refs[ptr] = 0;
        model_check_free[ptr]     = 0;
      end
      for (addr = 0; addr < NUM_EXT_ADDR; addr++)
        for (word = 0; word < PORT_WORDS; word++)
          model_check_map[addr][word] = '0;
    endfunction

    // Check that every valid slot points to a live record from one of its buckets
    function void check_slots();
      int_slot_t int_entry;
      ext_slot_t ext_entry;
      int_key_t int_key;
      ext_key_t ext_key;
      int bank;
      int bucket;
      int slot;
      for (bank = 0; bank < 2; bank++)
        for (bucket = 0; bucket < NUM_BUCKETS; bucket++)
          for (slot = 0; slot < SLOTS; slot++) begin
            int_entry = read_int(bank, bucket, slot);
            if (int_entry.valid) begin
              if (!record_live(int'(int_entry.ptr))) begin
                violation($sformatf("int slot %0d/%0d/%0d points to dead record %0d",
                                    bank, bucket, slot, int_entry.ptr));
              end else begin
                int_key = record_int_key(read_record(int'(int_entry.ptr)));
                if (int_tag(int_key) != int_entry.tag || int'(int_bucket_of(bank, int_key)) != bucket)
                  violation($sformatf("int slot %0d/%0d/%0d misplaced for record %0d",
                                      bank, bucket, slot, int_entry.ptr));
                model_check_int_refs[int_entry.ptr] = model_check_int_refs[int_entry.ptr] + 1;
              end
            end

            ext_entry = read_ext(bank, bucket, slot);
            if (ext_entry.valid) begin
              if (!record_live(int'(ext_entry.ptr))) begin
                violation($sformatf("ext slot %0d/%0d/%0d points to dead record %0d",
                                    bank, bucket, slot, ext_entry.ptr));
              end else begin
                ext_key = record_ext_key(read_record(int'(ext_entry.ptr)));
                if (ext_slot_key(ext_entry) != ext_key || int'(ext_bucket_of(bank, ext_key)) != bucket)
                  violation($sformatf("ext slot %0d/%0d/%0d misplaced for record %0d",
                                      bank, bucket, slot, ext_entry.ptr));
                model_check_ext_refs[ext_entry.ptr] = model_check_ext_refs[ext_entry.ptr] + 1;
              end
            end
          end
    endfunction

    // Check that every live record is reached once from each index, under unique keys
    function void check_records();
      record_t record;
      logic [31:0] map_word;
      int ptr;
      int copies;
      for (ptr = 0; ptr < NUM_RECORDS; ptr++) begin
        record = read_record(ptr);
        if (ptr >= high_water) begin
          if (record != '0)
            violation($sformatf("record %0d above the high-water count is not empty", ptr));
        end else if (record.valid) begin
          check_live = check_live + 1;
          if (model_check_int_refs[ptr] != 1 || model_check_ext_refs[ptr] != 1)
            violation($sformatf("record %0d reached from %0d int and %0d ext slots", ptr,
                                model_check_int_refs[ptr], model_check_ext_refs[ptr]));
          if (record.proto == 2'd3)
            violation($sformatf("record %0d has protocol 3", ptr));

          copies = count_int_copies(record_int_key(record));
          if (copies != 1)
            violation($sformatf("internal key of record %0d bound %0d times", ptr, copies));
          copies = count_ext_copies(record_ext_key(record));
          if (copies != 1)
            violation($sformatf("external key of record %0d bound %0d times", ptr, copies));

          map_word = model_check_map[record.ext_index][record.ext_port / 32];
          if (map_word[record.ext_port % 32])
            violation($sformatf("record %0d shares port %0d of address %0d", ptr, record.ext_port,
                                record.ext_index));
          map_word[record.ext_port % 32] = 1'b1;
          model_check_map[record.ext_index][record.ext_port / 32] = map_word;
        end
      end
    endfunction

    // Check that the bitmaps hold exactly the ports of live records
    function void check_bitmaps();
      int addr;
      int word;
      for (addr = 0; addr < NUM_EXT_ADDR; addr++)
        for (word = 0; word < PORT_WORDS; word++)
          if (model_check_map[addr][word] != read_port_word(addr, word))
            violation($sformatf("port bitmap %0d word %0d is %h, records give %h", addr, word,
                                read_port_word(addr, word), model_check_map[addr][word]));
    endfunction

    // Check that the free list and the quarantine hold every other record once
    function void check_free_list();
      int ptr;
      int entry;
      int walking;
      walking = 1;
      ptr     = int'(free_head);
      while (walking != 0 && ptr != int'(NULL_PTR)) begin
        if (ptr >= high_water || record_valid(ptr) || model_check_free[ptr]) begin
          violation($sformatf("free list reaches record %0d wrongly", ptr));
          walking = 0;
        end else begin
          model_check_free[ptr] = 1;
          check_freed     = check_freed + 1;
          ptr             = int'(next_free(ptr));
        end
      end
      for (entry = 0; entry < quarantine_count; entry++) begin
        ptr = int'(model_quarantine_ptr[(quarantine_head + entry) % QUARANTINE]);
        if (ptr >= high_water || record_valid(ptr) || model_check_free[ptr])
          violation($sformatf("quarantine holds record %0d wrongly", ptr));
        else
          model_check_free[ptr] = 1;
      end
      if (check_live + check_freed + quarantine_count != high_water)
        violation($sformatf("%0d live, %0d free and %0d quarantined records, high-water count %0d",
                            check_live, check_freed, quarantine_count, high_water));
    endfunction

  endclass

endpackage
