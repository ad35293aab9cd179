// Ingress frame buffer

module ingress_buffer
  import cgnat_pkg::*;
(
  // receive side
  input  logic          rx_clk,
  input  logic          rx_por_rst,
  input  logic          rx_rst,
  input  logic          frame_start,
  input  logic          byte_valid,
  input  logic [7:0]    byte_data,
  input  logic          frame_end,
  input  frame_status_t frame_status,

  // core side
  input  logic          core_clk,
  input  logic          core_por_rst,
  input  logic          core_rst,
  output logic          header_valid,
  output logic [1:0]    header_slot,
  output logic [9:0]    header_start,
  input  logic [1:0]    header_read_slot,
  input  logic [3:0]    header_read_word,
  output logic [31:0]   header_read_data,
  input  logic          header_take,
  output logic          status_valid,
  output logic [1:0]    status_slot,
  output frame_status_t status,
  input  logic          status_take,
  output logic [10:0]   write_count,
  input  logic          read_enable,
  input  logic [9:0]    read_address,
  output buf_word_t     read_word,
  input  logic [10:0]   release_count,
  output logic [10:0]   read_count,
  output logic          resync_done,
  output logic [1:0]    rx_event_pulse,
  output logic          closed_pulse,
  output frame_status_t closed_status
);

  localparam int DEPTH = INGRESS_WORDS;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_DATA,
    WRITE_DISCARD,
    WRITE_ABORT,
    WRITE_END
  } write_state_t;

  // ---------------------------------------------------------------- receive side

  write_state_t  write_state;
  logic [10:0]   write_address;
  logic [10:0]   write_gray;
  logic          store_write;
  logic [9:0]    store_address;
  logic          store_end;
  logic [31:0]   word_data;
  logic [10:0]   read_pointer_rx;
  logic [2:0]    claimed;
  logic [2:0]    freed_rx;
  logic [2:0]    freed_gray;
  logic [1:0]    rx_event_toggle;
  logic [2:0]    headers_count_unused;
  logic [2:0]    headers_gray;
  logic [2:0]    statuses_count_unused;
  logic [2:0]    statuses_gray;
  logic [1:0]    slot;
  logic [1:0]    byte_index;
  logic [8:0]    words_written;
  logic          header_done;
  logic          overflowed;
  logic          reset_abort;
  logic          publish_status;
  frame_status_t end_status;

  logic          ram_write;
  buf_word_t     ram_data;
  logic          publish_header;
  logic          publish_header_late;
  logic          header_write;
  logic [5:0]    header_address;
  logic          header_room;
  logic          header_last;
  logic          room;
  logic          slot_free;
  logic          accept;
  logic [9:0]    used_pairs;
  frame_status_t closing_status;
  logic [11:0]   cut_length;

  logic [10:0]   slot_start  [HEADER_SLOTS];
  logic [10:0]   slot_end    [HEADER_SLOTS];
  frame_status_t slot_status [HEADER_SLOTS];

  assign accept    = !rx_rst;
  assign used_pairs = 10'((write_address - read_pointer_rx) >> 1);

  always_comb begin
    closing_status              = end_status;
    closing_status.overflow     = overflowed;
    closing_status.aborted      = end_status.aborted | reset_abort;
    if (overflowed || reset_abort)
      closing_status.length     = cut_length;
    closing_status.good         = !(closing_status.fcs_error | closing_status.length_error |
                                    closing_status.aborted | closing_status.overflow);
    closing_status.reserved     = '0;
  end

  // Decide whether a word is written
  always_comb begin
    ram_write      = 1'b0;
    publish_header = 1'b0;

    case (write_state)
      WRITE_DATA:
        if (!accept) begin
          ram_write = 1'b0;
        end else if (frame_end) begin
          ram_write      = (byte_index != 0) && room && !overflowed;
          publish_header = !header_done;
        end else if (byte_valid && byte_index == 2'd3) begin
          ram_write      = room && !overflowed;
          publish_header = ram_write && !header_done && header_last;
        end

      WRITE_ABORT:
        if (accept) begin
          ram_write      = (words_written == 0);
          publish_header = !header_done;
        end

      WRITE_END:
        ram_write = 1'b1;

      default: ;
    endcase
  end

  // Gather the bytes of a word in place. The first byte of a word clears the later ones, so a
  // partial last word is padded with zeros, and an end word takes the status a cycle before
  // it is stored. The register has no reset, so its clears can use the reset of its flip-flops.
  always_ff @(posedge rx_clk)
    if (write_state == WRITE_END)
      word_data <= closing_status;
    else if (write_state == WRITE_ABORT)
      word_data <= '0;
    else if (byte_valid)
      case (byte_index)
        2'd0:    word_data <= {byte_data, 24'd0};
        2'd1:    word_data[23:16] <= byte_data;
        2'd2:    word_data[15:8]  <= byte_data;
        default: word_data[7:0]   <= byte_data;
      endcase

  assign ram_data = {store_end ? FLAGS_END : FLAGS_DATA, word_data};

  // Track the frame being written
  always_ff @(posedge rx_clk or posedge rx_por_rst)
    if (rx_por_rst) begin
      write_state     <= WRITE_IDLE;
      claimed         <= '0;
      slot            <= '0;
      byte_index      <= '0;
      header_done     <= 1'b0;
      overflowed      <= 1'b0;
      reset_abort     <= 1'b0;
      publish_status  <= 1'b0;
      room            <= 1'b0;
      slot_free       <= 1'b0;
      rx_event_toggle <= '0;
    end else begin
      // Register room one word short, so a write in this cycle is covered. The used count is at
      // most the depth, so it is below the depth less two when its half is below 511.
      room <= !used_pairs[9] && (used_pairs[8:0] != '1);

      // Register the free slot test, which is stale for a cycle after a claim. Two frame starts
      // are always further apart.
      slot_free <= (claimed - freed_rx) != 3'd4;

      // Publish the status one cycle after its slot fields are written
      publish_status <= (write_state == WRITE_END);

      if (publish_header)
        header_done <= 1'b1;

      case (write_state)
        // Claim a slot and room for the first word and the end word
        WRITE_IDLE:
          if (accept && frame_start) begin
            if (!slot_free) begin
              rx_event_toggle[0] <= ~rx_event_toggle[0];
              write_state        <= WRITE_DISCARD;
            end else if (!room) begin
              rx_event_toggle[1] <= ~rx_event_toggle[1];
              write_state        <= WRITE_DISCARD;
            end else begin
              claimed       <= claimed + 3'd1;
              slot          <= claimed[1:0];
              byte_index    <= 2'd1;
              header_done   <= 1'b0;
              overflowed    <= 1'b0;
              reset_abort   <= 1'b0;
              write_state   <= WRITE_DATA;
            end
          end

        WRITE_DATA:
          if (!accept) begin
            reset_abort <= 1'b1;
            write_state <= WRITE_ABORT;
          end else if (frame_end) begin
            if (byte_index != 0 && !room)
              overflowed <= 1'b1;
            write_state <= WRITE_END;
          end else if (byte_valid) begin
            byte_index <= byte_index + 2'd1;
            if (byte_index == 2'd3 && !room)
              overflowed <= 1'b1;
          end

        // Close a frame cut by a receive reset once the reset ends
        WRITE_ABORT:
          if (accept)
            write_state <= WRITE_END;

        WRITE_END: begin
          byte_index  <= '0;
          write_state <= WRITE_IDLE;
        end

        default:
          if (!accept || frame_end)
            write_state <= WRITE_IDLE;
      endcase
    end

  // Count the words of the frame, and keep their length less the FCS. These start again with
  // every frame and need no reset.
  always_ff @(posedge rx_clk)
    if (write_state == WRITE_IDLE) begin
      words_written <= '0;
      cut_length    <= '0;
      header_room   <= 1'b1;
      header_last   <= (HEADER_READY_WORDS == 1);
    end else if (ram_write) begin
      words_written <= words_written + 9'd1;
      header_room   <= header_room && words_written[3:0] != 4'(HEADER_WORDS - 1);
      header_last   <= words_written == 9'(HEADER_READY_WORDS - 2);
      if (write_state != WRITE_END)
        cut_length <= {1'b0, words_written, 2'b00};
    end

  // Keep the status from the receiver, cleared when a receive reset cuts the frame
  always_ff @(posedge rx_clk)
    if (write_state == WRITE_DATA && !accept)
      end_status <= '0;
    else if (write_state == WRITE_DATA && frame_end)
      end_status <= frame_status;

  // Hold slot fields until the core frees the slot
  always_ff @(posedge rx_clk)
    if (write_state == WRITE_IDLE && accept && frame_start && slot_free && room)
      slot_start[claimed[1:0]] <= write_address;

  // Write the end fields with the end word
  always_ff @(posedge rx_clk)
    if (write_state == WRITE_END) begin
      slot_status[slot] <= closing_status;
      slot_end[slot]    <= write_address + 11'd1;
    end

  // Store each word a cycle after it is counted, and publish the count as the word lands. The
  // Gray code follows the address a cycle late, so it moves by one bit when the word is stored.
  always_ff @(posedge rx_clk or posedge rx_por_rst)
    if (rx_por_rst) begin
      write_address <= '0;
      write_gray    <= '0;
      store_write   <= 1'b0;
      store_address <= '0;
      store_end     <= 1'b0;
    end else begin
      if (ram_write)
        write_address <= write_address + 11'd1;
      write_gray    <= write_address ^ (write_address >> 1);
      store_write   <= ram_write;
      store_address <= write_address[9:0];
      store_end     <= (write_state == WRITE_END);
    end

  gray_pointer_source #(.WIDTH(3)) header_source (
    .clk       (rx_clk),
    .rst       (rx_por_rst),
    .increment (publish_header_late),
    .count     (headers_count_unused),
    .gray      (headers_gray)
  );

  gray_pointer_source #(.WIDTH(3)) status_source (
    .clk       (rx_clk),
    .rst       (rx_por_rst),
    .increment (publish_status),
    .count     (statuses_count_unused),
    .gray      (statuses_gray)
  );

  logic [10:0] read_gray;

  gray_pointer_sync #(.WIDTH(11)) read_pointer_sync (
    .clk   (rx_clk),
    .rst   (rx_por_rst),
    .gray  (read_gray),
    .count (read_pointer_rx)
  );

  gray_pointer_sync #(.WIDTH(3)) freed_sync (
    .clk   (rx_clk),
    .rst   (rx_por_rst),
    .gray  (freed_gray),
    .count (freed_rx)
  );

  // Frame words and header copies
  dual_clock_ram #(.WIDTH(36), .DEPTH(DEPTH)) frames (
    .write_clk     (rx_clk),
    .write_enable  (store_write),
    .write_address (store_address),
    .write_data    (ram_data),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  // Copy the first words into the header slot as they are stored, and publish with them
  always_ff @(posedge rx_clk or posedge rx_por_rst)
    if (rx_por_rst) begin
      header_write        <= 1'b0;
      header_address      <= '0;
      publish_header_late <= 1'b0;
    end else begin
      header_write        <= ram_write && write_state != WRITE_END && header_room;
      header_address      <= {slot, words_written[3:0]};
      publish_header_late <= publish_header;
    end

  distributed_ram #(.WIDTH(32), .DEPTH(HEADER_SLOTS * HEADER_WORDS)) headers (
    .write_clk     (rx_clk),
    .write_enable  (header_write),
    .write_address (header_address),
    .write_data    (word_data),
    .read_address  ({header_read_slot, header_read_word}),
    .read_data     (header_read_data)
  );

  // ---------------------------------------------------------------- core side

  logic [2:0]  headers_core;
  logic [2:0]  statuses_core;
  logic [2:0]  headers_taken;
  logic [2:0]  statuses_taken;
  logic [2:0]  statuses_seen;
  logic [2:0]  freed;
  logic [10:0] read_pointer;
  logic [10:0] taken_end;
  logic [10:0] read_target;
  logic        resyncing;
  logic        core_accept;
  logic        take_header;
  logic        take_status;
  logic        skip_status;
  logic        free_slot;

  gray_pointer_sync #(.WIDTH(11)) write_pointer_sync (
    .clk   (core_clk),
    .rst   (core_por_rst),
    .gray  (write_gray),
    .count (write_count)
  );

  gray_pointer_sync #(.WIDTH(3)) header_sync (
    .clk   (core_clk),
    .rst   (core_por_rst),
    .gray  (headers_gray),
    .count (headers_core)
  );

  gray_pointer_sync #(.WIDTH(3)) status_sync (
    .clk   (core_clk),
    .rst   (core_por_rst),
    .gray  (statuses_gray),
    .count (statuses_core)
  );

  assign core_accept  = !core_rst && resync_done;
  assign header_valid = core_accept && (headers_taken != headers_core);
  assign header_slot  = headers_taken[1:0];
  assign header_start = slot_start[headers_taken[1:0]][9:0];
  assign status_valid = core_accept && (statuses_taken != statuses_seen);
  assign status_slot  = statuses_taken[1:0];
  assign status       = slot_status[statuses_taken[1:0]];

  assign take_header  = header_valid && header_take;
  assign take_status  = status_valid && status_take;

  // Drop the statuses of frames whose headers were skipped
  assign skip_status  = !resync_done && (statuses_taken != statuses_seen) &&
                        (statuses_taken != headers_taken);

  assign free_slot    = (freed != headers_taken) && (freed != statuses_taken);
  assign read_target  = resync_done ? release_count : taken_end;
  assign read_count   = read_pointer;

  // Follow the published slots; these survive a core reset
  always_ff @(posedge core_clk or posedge core_por_rst)
    if (core_por_rst) begin
      headers_taken  <= '0;
      statuses_taken <= '0;
      statuses_seen  <= '0;
      taken_end      <= '0;
      resyncing      <= 1'b1;
      resync_done    <= 1'b0;
      closed_pulse   <= 1'b0;
      closed_status  <= '0;
    end else begin
      closed_pulse <= 1'b0;

      // Report each end word once
      if (statuses_seen != statuses_core) begin
        statuses_seen <= statuses_seen + 3'd1;
        closed_pulse  <= 1'b1;
        closed_status <= slot_status[statuses_seen[1:0]];
      end

      if (core_rst) begin
        headers_taken <= headers_core;
        resyncing     <= 1'b1;
        resync_done   <= 1'b0;
      end else if (take_header)
        headers_taken <= headers_taken + 3'd1;

      if (take_status || skip_status) begin
        statuses_taken <= statuses_taken + 3'd1;
        taken_end      <= slot_end[statuses_taken[1:0]];
      end

      // Finish once every skipped frame is released
      if (!core_rst && resyncing && statuses_taken == headers_taken &&
          read_pointer == taken_end) begin
        resyncing   <= 1'b0;
        resync_done <= 1'b1;
      end
    end

  gray_pointer_source #(.WIDTH(3)) freed_source (
    .clk       (core_clk),
    .rst       (core_por_rst),
    .increment (free_slot),
    .count     (freed),
    .gray      (freed_gray)
  );

  // Walk the read pointer one word per cycle, never past the written words
  gray_pointer_source #(.WIDTH(11)) read_pointer_source (
    .clk       (core_clk),
    .rst       (core_por_rst),
    .increment (read_pointer != read_target && read_pointer != write_count),
    .count     (read_pointer),
    .gray      (read_gray)
  );

  toggle_sync no_slot_sync (
    .clk    (core_clk),
    .rst    (core_por_rst),
    .toggle (rx_event_toggle[0]),
    .pulse  (rx_event_pulse[0])
  );

  toggle_sync no_room_sync (
    .clk    (core_clk),
    .rst    (core_por_rst),
    .toggle (rx_event_toggle[1]),
    .pulse  (rx_event_pulse[1])
  );

`ifndef SYNTHESIS
  logic [10:0] write_gray_last;
  logic [10:0] write_gray_change;

  assign write_gray_change = write_gray ^ write_gray_last;

  // Check one bit per receive cycle on the write pointer
  always @(posedge rx_clk or posedge rx_por_rst)
    if (rx_por_rst)
      write_gray_last <= '0;
    else begin
      if ((write_gray_change & (write_gray_change - 1'b1)) != '0)
        $error("ingress_buffer %m: write pointer %h to %h changes more than one bit",
               write_gray_last, write_gray);
      write_gray_last <= write_gray;
    end

  // Check that the released words were written
  always @(posedge core_clk)
    if (!core_por_rst && resync_done &&
        (release_count - read_pointer) > (write_count - read_pointer))
      $error("ingress_buffer %m: release count %0d passes write count %0d", release_count,
             write_count);
`endif

endmodule
