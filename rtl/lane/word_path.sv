// Lane word path

module word_path
  import cgnat_pkg::*;
  import lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 core_clk,
  input  logic                 core_rst,

  // operation granted on the read port
  input  logic                 op_valid,
  input  logic                 op_slot,
  input  word_op_t             op_kind,
  input  logic [9:0]           op_index,
  input  buf_word_t            read_word,

  // slot fields
  input  transfer_job_t [1:0]  work,
  input  checksum_job_t [1:0]  work_checksum,
  input  frame_status_t [1:0]  end_status,

  // fabric word source
  output logic                 source_valid,
  output logic                 source_slot,
  output buf_word_t            source_word
);

  localparam bit SUBSCRIBER   = (LANE < NUM_SUB_PORTS);
  localparam int REWRITE_LAST = 12;

  // source of each half word
  typedef enum logic [3:0] {
    FROM_DATA, FROM_DEST_0, FROM_DEST_1, FROM_DEST_2, FROM_SOURCE_0, FROM_SOURCE_1, FROM_SOURCE_2,
    FROM_TTL, FROM_IP_SUM, FROM_ADDR_HIGH, FROM_ADDR_LOW, FROM_PORT, FROM_L4_SUM, FROM_L4_PATCH
  } source_t;

  function automatic source_t upper_code(input logic [9:0] index, input transfer_job_t job);
    logic ports;
    ports = job.l4_kind == L4_TCP || job.l4_kind == L4_UDP;
    if (job.host || index > 10'(REWRITE_LAST))
      return FROM_DATA;
    case (index[3:0])
      4'd0:  return FROM_DEST_0;
      4'd1:  return FROM_DEST_2;
      4'd2:  return FROM_SOURCE_1;
      4'd6:  return FROM_IP_SUM;
      4'd7:  return source_t'(SUBSCRIBER ? FROM_ADDR_LOW : FROM_DATA);
      4'd8:  return source_t'(SUBSCRIBER ? FROM_DATA : FROM_ADDR_LOW);
      4'd9: begin
        if (job.l4_kind == L4_ICMP)
          return FROM_L4_SUM;
        return source_t'((!SUBSCRIBER && ports) ? FROM_PORT : FROM_DATA);
      end
      4'd10: return source_t'(job.l4_kind == L4_UDP ? FROM_L4_PATCH : FROM_DATA);
      default: return FROM_DATA;
    endcase
  endfunction

  function automatic source_t lower_code(input logic [9:0] index, input transfer_job_t job);
    logic ports;
    ports = job.l4_kind == L4_TCP || job.l4_kind == L4_UDP;
    if (job.host || index > 10'(REWRITE_LAST))
      return FROM_DATA;
    case (index[3:0])
      4'd0:  return FROM_DEST_1;
      4'd1:  return FROM_SOURCE_0;
      4'd2:  return FROM_SOURCE_2;
      4'd5:  return FROM_TTL;
      4'd6:  return source_t'(SUBSCRIBER ? FROM_ADDR_HIGH : FROM_DATA);
      4'd7:  return source_t'(SUBSCRIBER ? FROM_DATA : FROM_ADDR_HIGH);
      4'd8:  return source_t'((SUBSCRIBER && ports) ? FROM_PORT : FROM_DATA);
      4'd9:  return source_t'(job.l4_kind == L4_ICMP ? FROM_PORT : FROM_DATA);
      4'd12: return source_t'(job.l4_kind == L4_TCP ? FROM_L4_PATCH : FROM_DATA);
      default: return FROM_DATA;
    endcase
  endfunction

  // The new half words are chosen by word index alone. A value is used only where the
  // codes above select a replacement, so the other indexes share an input to save logic.
  function automatic logic [15:0] upper_value(input logic [9:0] index, input transfer_job_t job,
                                              input checksum_job_t sums);
    case (index[3:0])
      4'd0:    return job.dest_mac[47:32];
      4'd1:    return job.dest_mac[15:0];
      4'd2:    return job.source_mac[31:16];
      4'd6:    return sums.ip_checksum;
      4'd9:    return job.l4_kind == L4_ICMP ? sums.l4_value : job.new_port;
      default: return job.new_addr[15:0];
    endcase
  endfunction

  function automatic logic [15:0] lower_value(input logic [9:0] index, input transfer_job_t job);
    case (index[3:0])
      4'd0:      return job.dest_mac[31:16];
      4'd1:      return job.source_mac[47:32];
      4'd2:      return job.source_mac[15:0];
      4'd8, 4'd9: return job.new_port;
      default:   return job.new_addr[31:16];
    endcase
  endfunction

  // stage 1: decode the operation
  logic          stage1_valid, stage1_slot;
  word_op_t      stage1_kind;
  logic [9:0]    stage1_index;
  buf_word_t     stage1_word, built_word;
  transfer_job_t op_work;

  assign op_work = work[op_slot];

  // build start and end words
  logic [31:0] start_data;

  always_comb begin
    start_data = '0;
    start_data[START_LENGTH_LSB +: 12] = op_work.length;
    start_data[START_COMPLETE_BIT]     = op_work.complete;
    if (op_work.host) begin
      start_data[START_REASON_LSB +: 4] = op_work.reason;
      start_data[START_PORT_LSB +: 3]   = 3'(LANE);
    end
    if (op_kind == OP_START)
      built_word = {FLAGS_START, start_data};
    else if (op_kind == OP_END)
      built_word = {FLAGS_END, end_status[op_slot]};
    else
      built_word = {FLAGS_DATA, 32'd0};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= op_valid;
    stage1_slot  <= op_slot;
    stage1_kind  <= op_kind;
    stage1_index <= op_index;
    stage1_word  <= built_word;
  end

  // stage 2: take the read word and the replacement halves
  logic          stage2_valid, stage2_slot;
  logic          stage2_data, stage2_udp;
  logic [1:0]    stage2_upper, stage2_lower;   // 0 data, 1 replacement, 2 TTL, 3 patch
  logic [15:0]   stage2_upper_new, stage2_lower_new, stage2_patch_term, stage2_patch_old;
  logic          stage2_old_zero, stage2_old_is_term;
  logic [15:0]   stage1_patch_old;
  buf_word_t     stage2_word;
  logic [31:0]   stage2_read;
  transfer_job_t stage1_work;
  checksum_job_t stage1_sums;

  source_t       stage1_upper, stage1_lower;

  assign stage1_work  = work[stage1_slot];
  assign stage1_sums  = work_checksum[stage1_slot];
  assign stage1_upper = upper_code(stage1_index, stage1_work);
  assign stage1_lower = lower_code(stage1_index, stage1_work);

  // pick the checksum to patch before the adder stage
  assign stage1_patch_old = stage1_upper == FROM_L4_PATCH ? read_word.data[31:16] : read_word.data[15:0];

  function automatic logic [1:0] half_kind(input source_t code);
    case (code)
      FROM_DATA:     return 2'd0;
      FROM_TTL:      return 2'd2;
      FROM_L4_PATCH: return 2'd3;
      default:       return 2'd1;
    endcase
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
    stage2_slot       <= stage1_slot;
    stage2_data       <= stage1_kind == OP_DATA;
    stage2_word       <= stage1_word;
    stage2_read       <= read_word.data;
    stage2_upper      <= half_kind(stage1_upper);
    stage2_lower      <= half_kind(stage1_lower);
    stage2_upper_new  <= upper_value(stage1_index, stage1_work, stage1_sums);
    stage2_lower_new  <= lower_value(stage1_index, stage1_work);
    stage2_patch_term <= stage1_sums.l4_value;
    stage2_patch_old  <= stage1_patch_old;
    stage2_old_zero   <= stage1_patch_old == '0;
    stage2_old_is_term <= stage1_patch_old == stage1_sums.l4_value;
    stage2_udp        <= stage1_work.l4_kind == L4_UDP;
  end

  // stage 3: rewrite and send
  // The TCP and UDP checksums are patched from the value streaming past, as the ones'
  // complement of the old value plus the term; both carries are formed side by side.
  logic [15:0] patch_old, patched;
  logic [16:0] patch_sum, patch_sum_carry;

  assign patch_old       = stage2_patch_old;
  assign patch_sum       = {1'b0, ~patch_old} + {1'b0, stage2_patch_term};
  assign patch_sum_carry = {1'b0, ~patch_old} + {1'b0, stage2_patch_term} + 17'd1;

  // A UDP checksum of zero stays zero, and a computed zero is sent as 0xFFFF. For a
  // nonzero old value the result is zero exactly when the term equals the old value, so
  // that test is registered ahead of the adder instead of following it.
  always_comb begin
    patched = ~(patch_sum[16] ? patch_sum_carry[15:0] : patch_sum[15:0]);
    if (stage2_udp && stage2_old_zero)
      patched = '0;
    else if (stage2_udp && stage2_old_is_term)
      patched = 16'hFFFF;
  end

  logic [31:0] rewritten;

  always_comb begin
    case (stage2_upper)
      2'd1:    rewritten[31:16] = stage2_upper_new;
      2'd3:    rewritten[31:16] = patched;
      default: rewritten[31:16] = stage2_read[31:16];
    endcase
    // The TTL byte shares the lower half of word 5 with the protocol.
    case (stage2_lower)
      2'd1:    rewritten[15:0] = stage2_lower_new;
      2'd2:    rewritten[15:0] = {stage2_read[15:8] - 8'd1, stage2_read[7:0]};
      2'd3:    rewritten[15:0] = patched;
      default: rewritten[15:0] = stage2_read[15:0];
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      source_valid <= 1'b0;
    else
      source_valid <= stage2_valid;
    source_slot <= stage2_slot;
    source_word <= stage2_data ? {FLAGS_DATA, rewritten} : stage2_word;
  end

`ifndef SYNTHESIS
  // check the registered zero test against the adder
  logic [15:0] patch_full;

  assign patch_full = ~(patch_sum[16] ? patch_sum_carry[15:0] : patch_sum[15:0]);

  always @(posedge core_clk)
    if (stage2_valid && stage2_udp && (stage2_upper == 2'd3 || stage2_lower == 2'd3) &&
        !stage2_old_zero && stage2_old_is_term != (patch_full == '0))
      $error("lane %0d: UDP zero test disagrees with the adder for %h", LANE, patch_old);
`endif

endmodule
