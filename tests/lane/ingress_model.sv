// Ingress buffer model

module ingress_model
  import cgnat_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 core_clk,
  input  logic                 core_rst,

  output logic                 header_valid,
  output logic [1:0]           header_slot,
  output logic [9:0]           header_start,
  input  logic [1:0]           header_read_slot,
  input  logic [3:0]           header_read_word,
  output logic [31:0]          header_read_data,
  input  logic                 header_take,
  output logic                 status_valid,
  output logic [1:0]           status_slot,
  output frame_status_t        status,
  input  logic                 status_take,
  output logic [10:0]          write_count,
  input  logic                 read_enable,
  input  logic [9:0]           read_address,
  output buf_word_t            read_word,
  input  logic [10:0]          release_count,
  output logic [10:0]          read_count,
  output logic                 resync_done
);

  localparam int QUEUE  = 64;
  localparam int MAXLEN = 1600;

  // frame list, filled by the testbench
  logic [7:0]    queue_data [QUEUE][MAXLEN];
  int            queue_length [QUEUE];
  frame_status_t queue_status [QUEUE];
  int            queue_pace [QUEUE];        // tenths of a cycle per word
  int            queue_delay [QUEUE];       // idle cycles before the frame
  int            queue_write = 0;
  int            queue_read = 0;

  // timing of the crossing, and the gap before each frame (preamble, SFD and interframe gap)
  int            write_count_lag = 3;
  int            header_lag = 3;
  int            status_lag = 4;
  int            gap_words = 5;
  int            next_delay = 0;

  // Stop writing the open frame at this word, as a receive clock that stops would, until
  // close_aborted is set, which closes it with an aborted status as the receive side does
  // when its domain leaves reset.
  int            stop_word = -1;
  logic          stopped = 1'b0;
  logic          close_aborted = 1'b0;

  // observations
  int            discarded = 0;
  int            errors = 0;
  longint        cycle = 0;
  longint        frame_end_cycle [QUEUE];
  longint        frame_first_cycle [QUEUE];
  longint        frame_status_cycle [QUEUE];
  longint        frame_status_take_cycle [QUEUE];
  int            headers_taken = 0;
  int            statuses_taken = 0;

  buf_word_t     memory [1024];
  logic          written [1024];
  logic [31:0]   header_memory [4][16];
  logic [9:0]    slot_start [4];
  frame_status_t slot_status [4];
  logic          slot_busy [4];
  logic          slot_header_published [4];
  logic          slot_status_published [4];
  logic          slot_header_taken [4];
  logic          slot_status_taken [4];
  longint        slot_status_time [4];
  longint        slot_header_time [4];
  int            slot_frame [4];

  logic [10:0]   write_pointer = '0;
  logic [10:0]   read_pointer = '0;
  logic [10:0]   write_history [8];
  logic [1:0]    next_slot = '0;
  logic [1:0]    parse_slot = '0;
  logic [1:0]    status_pointer = '0;
  logic [10:0]   last_release = '0;

  initial begin
    for (int a = 0; a < 1024; a++) begin
      written[a] = 1'b0;
      memory[a]  = '0;
    end
    for (int s = 0; s < 4; s++) begin
      slot_start[s]            = '0;
      slot_status[s]           = '0;
      for (int w = 0; w < 16; w++)
        header_memory[s][w] = '0;
      slot_busy[s]             = 1'b0;
      slot_header_published[s] = 1'b0;
      slot_status_published[s] = 1'b0;
      slot_header_taken[s]     = 1'b0;
      slot_status_taken[s]     = 1'b0;
    end
    for (int h = 0; h < 8; h++)
      write_history[h] = '0;
  end

  // core side outputs
  assign header_valid     = slot_busy[parse_slot] && slot_header_published[parse_slot] &&
                            !slot_header_taken[parse_slot] && cycle >= slot_header_time[parse_slot];
  assign header_slot      = parse_slot;
  assign header_start     = slot_start[parse_slot];
  assign header_read_data = header_memory[header_read_slot][header_read_word];
  assign status_valid     = slot_busy[status_pointer] && slot_status_published[status_pointer] &&
                            !slot_status_taken[status_pointer] && cycle >= slot_status_time[status_pointer];
  assign status_slot      = status_pointer;
  assign status           = slot_status[status_pointer];
  assign write_count      = write_history[write_count_lag];
  assign resync_done      = !core_rst;
  assign read_count       = read_pointer;

  // frame writer state
  int          frame_index = -1;
  int          word_index;
  int          frame_words;
  int          pace_count;
  int          gap_count = 0;
  logic [1:0]  frame_slot;
  logic        truncated;
  logic [31:0] new_data;
  frame_status_t closing;
  int          closing_pace;

  // cycles of the gap after a frame at its own pace
  function automatic int pace_gap(input int pace);
    return (gap_words * pace + 9) / 10;
  endfunction

  function automatic logic [31:0] data_word(input int frame, input int index);
    logic [31:0] w;
    for (int b = 0; b < 4; b++) begin
      int position;
      position = index * 4 + b;
      w[31 - 8 * b -: 8] = position < queue_length[frame] + 4 ? queue_data[frame][position] : 8'h00;
    end
    return w;
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int h = 7; h > 0; h--)
      write_history[h] <= write_history[h - 1];
    write_history[0] <= write_pointer;

    // take header and status
    if (header_take) begin
      if (!header_valid) begin
        $display("ERROR port %0d: header_take without a header", PORT);
        errors = errors + 1;
      end
      slot_header_taken[parse_slot] = 1'b1;
      parse_slot = parse_slot + 2'd1;
      headers_taken = headers_taken + 1;
    end
    if (status_take) begin
      if (!status_valid) begin
        $display("ERROR port %0d: status_take without a status", PORT);
        errors = errors + 1;
      end
      slot_status_taken[status_pointer] = 1'b1;
      frame_status_take_cycle[slot_frame[status_pointer]] = cycle;
      status_pointer = status_pointer + 2'd1;
      statuses_taken = statuses_taken + 1;
    end
    for (int s = 0; s < 4; s++)
      if (slot_busy[s] && slot_header_taken[s] && slot_status_taken[s])
        slot_busy[s] = 1'b0;

    // skip unread frames while the core is in reset
    if (core_rst) begin
      if (frame_index >= 0) begin
        $display("ERROR port %0d: core reset with a frame open is not modelled", PORT);
        errors = errors + 1;
      end
      for (int s = 0; s < 4; s++)
        slot_busy[s] = 1'b0;
      parse_slot     = next_slot;
      status_pointer = next_slot;
      while (read_pointer != write_pointer) begin
        written[read_pointer[9:0]] = 1'b0;
        read_pointer = read_pointer + 11'd1;
      end
      last_release = write_pointer;
    end

    // walk the read pointer to the release point
    if (!core_rst && release_count != last_release) begin
      if (11'(release_count - last_release) > 11'(write_pointer - last_release)) begin
        $display("ERROR port %0d: release_count %0d beyond write pointer %0d", PORT, release_count,
                 write_pointer);
        errors = errors + 1;
      end
      last_release = release_count;
    end
    if (read_pointer != last_release) begin
      written[read_pointer[9:0]] = 1'b0;
      read_pointer = read_pointer + 11'd1;
    end

    // serve reads
    if (read_enable) begin
      if (!written[read_address]) begin
        $display("ERROR port %0d: read of unwritten word %0d at cycle %0d", PORT, read_address, cycle);
        errors = errors + 1;
      end
      read_word <= memory[read_address];
    end else begin
      read_word <= 'x;
    end

    // write frames
    if (frame_index < 0 && gap_count > 0) begin
      gap_count = gap_count - 1;
    end else if (frame_index < 0 && queue_read != queue_write && queue_delay[queue_read % QUEUE] > 0) begin
      queue_delay[queue_read % QUEUE] = queue_delay[queue_read % QUEUE] - 1;
    end else if (frame_index < 0 && queue_read != queue_write) begin
      if (slot_busy[next_slot]) begin
        discarded = discarded + 1;
        queue_read = queue_read + 1;
      end else begin
        frame_index = queue_read % QUEUE;
        frame_slot  = next_slot;
        next_slot   = next_slot + 2'd1;
        frame_words = (queue_length[frame_index] + 4 + 3) / 4;
        word_index  = 0;
        pace_count  = 0;
        truncated   = 1'b0;
        slot_busy[frame_slot]             = 1'b1;
        slot_header_published[frame_slot] = 1'b0;
        slot_status_published[frame_slot] = 1'b0;
        slot_header_taken[frame_slot]     = 1'b0;
        slot_status_taken[frame_slot]     = 1'b0;
        slot_start[frame_slot]            = write_pointer[9:0];
        slot_frame[frame_slot]            = frame_index;
        frame_first_cycle[frame_index]    = cycle;
      end
    end else if (frame_index >= 0 && stopped) begin
      if (close_aborted) begin
        closing = '0;
        closing.aborted = 1'b1;
        closing.length  = 12'(word_index * 4);
        closing_pace    = queue_pace[frame_index];
        close_frame();
        stopped       = 1'b0;
        close_aborted = 1'b0;
        stop_word     = -1;
      end
    end else if (frame_index >= 0 && word_index == stop_word) begin
      stopped = 1'b1;
    end else if (frame_index >= 0) begin
      pace_count = pace_count + 10;
      if (pace_count >= queue_pace[frame_index]) begin
        pace_count = pace_count - queue_pace[frame_index];
        if (word_index < frame_words && 11'(write_pointer - read_pointer) >= 11'd1023)
          truncated = 1'b1;
        if (word_index < frame_words && !truncated) begin
          new_data = data_word(frame_index, word_index);
          memory[write_pointer[9:0]]  = {FLAGS_DATA, new_data};
          written[write_pointer[9:0]] = 1'b1;
          if (word_index < 16)
            header_memory[frame_slot][word_index] = new_data;
          write_pointer = write_pointer + 11'd1;
          word_index    = word_index + 1;
          if (word_index == HEADER_READY_WORDS) begin
            slot_header_published[frame_slot] = 1'b1;
            slot_header_time[frame_slot]      = cycle + longint'(header_lag);
          end
        end else begin
          // close the frame
          closing = queue_status[frame_index];
          closing_pace = queue_pace[frame_index];
          if (truncated) begin
            closing.good     = 1'b0;
            closing.overflow = 1'b1;
          end
          close_frame();
        end
      end
    end
  end

  // write the end word of the open frame and publish its status
  task automatic close_frame();
    slot_status[frame_slot] = closing;
    memory[write_pointer[9:0]]  = {FLAGS_END, 32'(slot_status[frame_slot])};
    written[write_pointer[9:0]] = 1'b1;
    write_pointer = write_pointer + 11'd1;
    if (!slot_header_published[frame_slot])
      slot_header_time[frame_slot] = cycle + longint'(header_lag);
    slot_header_published[frame_slot] = 1'b1;
    slot_status_published[frame_slot] = 1'b1;
    slot_status_time[frame_slot]      = cycle + longint'(status_lag);
    frame_status_cycle[frame_index]   = cycle + longint'(status_lag);
    frame_end_cycle[frame_index]      = cycle;
    queue_read  = queue_read + 1;
    frame_index = -1;
    gap_count   = pace_gap(closing_pace);
  endtask

  // add a frame to the list, paced in tenths of a cycle per word
  task automatic push(input int length, input frame_status_t frame_status, input int pace);
    int entry;
    entry = queue_write % QUEUE;
    queue_length[entry] = length;
    queue_status[entry] = frame_status;
    queue_pace[entry]   = pace;
    queue_delay[entry]  = next_delay;
    next_delay = 0;
    queue_write = queue_write + 1;
  endtask

  // every frame written, and its header and status taken
  function automatic logic idle();
    logic taken;
    taken = 1'b1;
    for (int s = 0; s < 4; s++)
      if (slot_busy[s])
        taken = 1'b0;
    return frame_index < 0 && queue_read == queue_write && gap_count == 0 && taken;
  endfunction

endmodule

