// Paths into cgnat_top used by the testbench

// Lane inserts as the table engine takes them from its per-lane holding registers, in service
// order, and the shared insert response
`define PROBE_CORE_CLK           dut.core_clk
`define PROBE_INSERT_TAKE(lane)  dut.bindings.engine.lane_take[lane]
`define PROBE_INSERT_REQ(lane)   dut.bindings.engine.lane_request[lane]
`define PROBE_INSERT_RESP        dut.insert_resp
`define PROBE_TABLE_EVENTS       dut.table_events
`define PROBE_POISON_RUNNING     dut.poison_running
`define PROBE_POISON_POINTER     dut.poison_pointer

// Table memories inside the binding table
`define PROBE_MEMORIES           dut.bindings.memories
`define PROBE_ALLOCATOR          dut.bindings.engine.allocator

  // Read one slot of the int index as stored
  function automatic logic [35:0] int_slot_memory(int bank, int bucket, int slot);
    logic [9:0] word = bucket[9:0];
    case ({bank[0], bucket[10], slot[1:0]})
      4'b0000: return `PROBE_MEMORIES.g_index[0].g_bank[0].g_row[0].g_slot[0].memory[word];
      4'b0001: return `PROBE_MEMORIES.g_index[0].g_bank[0].g_row[0].g_slot[1].memory[word];
      4'b0010: return `PROBE_MEMORIES.g_index[0].g_bank[0].g_row[0].g_slot[2].memory[word];
      4'b0011: return `PROBE_MEMORIES.g_index[0].g_bank[0].g_row[0].g_slot[3].memory[word];
      4'b0100: return `PROBE_MEMORIES.g_index[0].g_bank[0].g_row[1].g_slot[0].memory[word];
      4'b0101: return `PROBE_MEMORIES.g_index[0].g_bank[0].g_row[1].g_slot[1].memory[word];
      4'b0110: return `PROBE_MEMORIES.g_index[0].g_bank[0].g_row[1].g_slot[2].memory[word];
      4'b0111: return `PROBE_MEMORIES.g_index[0].g_bank[0].g_row[1].g_slot[3].memory[word];
      4'b1000: return `PROBE_MEMORIES.g_index[0].g_bank[1].g_row[0].g_slot[0].memory[word];
      4'b1001: return `PROBE_MEMORIES.g_index[0].g_bank[1].g_row[0].g_slot[1].memory[word];
      4'b1010: return `PROBE_MEMORIES.g_index[0].g_bank[1].g_row[0].g_slot[2].memory[word];
      4'b1011: return `PROBE_MEMORIES.g_index[0].g_bank[1].g_row[0].g_slot[3].memory[word];
      4'b1100: return `PROBE_MEMORIES.g_index[0].g_bank[1].g_row[1].g_slot[0].memory[word];
      4'b1101: return `PROBE_MEMORIES.g_index[0].g_bank[1].g_row[1].g_slot[1].memory[word];
      4'b1110: return `PROBE_MEMORIES.g_index[0].g_bank[1].g_row[1].g_slot[2].memory[word];
      4'b1111: return `PROBE_MEMORIES.g_index[0].g_bank[1].g_row[1].g_slot[3].memory[word];
      default: return '0;
    endcase
  endfunction

  // Read one slot of the ext index as stored
  function automatic logic [35:0] ext_slot_memory(int bank, int bucket, int slot);
    logic [9:0] word = bucket[9:0];
    case ({bank[0], bucket[10], slot[1:0]})
      4'b0000: return `PROBE_MEMORIES.g_index[1].g_bank[0].g_row[0].g_slot[0].memory[word];
      4'b0001: return `PROBE_MEMORIES.g_index[1].g_bank[0].g_row[0].g_slot[1].memory[word];
      4'b0010: return `PROBE_MEMORIES.g_index[1].g_bank[0].g_row[0].g_slot[2].memory[word];
      4'b0011: return `PROBE_MEMORIES.g_index[1].g_bank[0].g_row[0].g_slot[3].memory[word];
      4'b0100: return `PROBE_MEMORIES.g_index[1].g_bank[0].g_row[1].g_slot[0].memory[word];
      4'b0101: return `PROBE_MEMORIES.g_index[1].g_bank[0].g_row[1].g_slot[1].memory[word];
      4'b0110: return `PROBE_MEMORIES.g_index[1].g_bank[0].g_row[1].g_slot[2].memory[word];
      4'b0111: return `PROBE_MEMORIES.g_index[1].g_bank[0].g_row[1].g_slot[3].memory[word];
      4'b1000: return `PROBE_MEMORIES.g_index[1].g_bank[1].g_row[0].g_slot[0].memory[word];
      4'b1001: return `PROBE_MEMORIES.g_index[1].g_bank[1].g_row[0].g_slot[1].memory[word];
      4'b1010: return `PROBE_MEMORIES.g_index[1].g_bank[1].g_row[0].g_slot[2].memory[word];
      4'b1011: return `PROBE_MEMORIES.g_index[1].g_bank[1].g_row[0].g_slot[3].memory[word];
      4'b1100: return `PROBE_MEMORIES.g_index[1].g_bank[1].g_row[1].g_slot[0].memory[word];
      4'b1101: return `PROBE_MEMORIES.g_index[1].g_bank[1].g_row[1].g_slot[1].memory[word];
      4'b1110: return `PROBE_MEMORIES.g_index[1].g_bank[1].g_row[1].g_slot[2].memory[word];
      4'b1111: return `PROBE_MEMORIES.g_index[1].g_bank[1].g_row[1].g_slot[3].memory[word];
      default: return '0;
    endcase
  endfunction

  // Read one stored record with its check bits
  function automatic logic [ECC_W+RECORD_W-1:0] pool_memory(int ptr);
    logic [9:0] word = ptr[9:0];
    case (ptr[13:10])
      4'd0: return `PROBE_MEMORIES.g_pool_row[0].memory[word];
      4'd1: return `PROBE_MEMORIES.g_pool_row[1].memory[word];
      4'd2: return `PROBE_MEMORIES.g_pool_row[2].memory[word];
      4'd3: return `PROBE_MEMORIES.g_pool_row[3].memory[word];
      4'd4: return `PROBE_MEMORIES.g_pool_row[4].memory[word];
      4'd5: return `PROBE_MEMORIES.g_pool_row[5].memory[word];
      4'd6: return `PROBE_MEMORIES.g_pool_row[6].memory[word];
      4'd7: return `PROBE_MEMORIES.g_pool_row[7].memory[word];
      4'd8: return `PROBE_MEMORIES.g_pool_row[8].memory[word];
      4'd9: return `PROBE_MEMORIES.g_pool_row[9].memory[word];
      4'd10: return `PROBE_MEMORIES.g_pool_row[10].memory[word];
      4'd11: return `PROBE_MEMORIES.g_pool_row[11].memory[word];
      default: return '0;
    endcase
  endfunction

  // Read one word of a port bitmap
  function automatic logic [31:0] port_memory(int addr, int word);
    case (addr[1:0])
      2'd0: return `PROBE_ALLOCATOR.bank[0].bitmap[word];
      2'd1: return `PROBE_ALLOCATOR.bank[1].bitmap[word];
      2'd2: return `PROBE_ALLOCATOR.bank[2].bitmap[word];
      2'd3: return `PROBE_ALLOCATOR.bank[3].bitmap[word];
      default: return '0;
    endcase
  endfunction
