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

  // replacement fields of one slot, in the order of the pick bits
  localparam int UPPER_FIELDS = 7;
  localparam int LOWER_FIELDS = 5;

  function automatic logic [UPPER_FIELDS-1:0] upper_pick(input source_t code);
    upper_pick = '0;
    case (code)
      FROM_DEST_0:    upper_pick[0] = 1'b1;
      FROM_DEST_2:    upper_pick[1] = 1'b1;
      FROM_SOURCE_1:  upper_pick[2] = 1'b1;
      FROM_IP_SUM:    upper_pick[3] = 1'b1;
      FROM_ADDR_LOW:  upper_pick[4] = 1'b1;
      FROM_L4_SUM:    upper_pick[5] = 1'b1;
      FROM_PORT:      upper_pick[6] = 1'b1;
      default: ;
    endcase
  endfunction

  function automatic logic [LOWER_FIELDS-1:0] lower_pick(input source_t code);
    lower_pick = '0;
    case (code)
      FROM_DEST_1:    lower_pick[0] = 1'b1;
      FROM_SOURCE_0:  lower_pick[1] = 1'b1;
      FROM_SOURCE_2:  lower_pick[2] = 1'b1;
      FROM_ADDR_HIGH: lower_pick[3] = 1'b1;
      FROM_PORT:      lower_pick[4] = 1'b1;
      default: ;
    endcase
  endfunction

  // stage 1: register the operation
  logic       stage1_valid, stage1_slot;
  word_op_t   stage1_kind;
  logic [9:0] stage1_index;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= op_valid;
    stage1_slot  <= op_slot;
    stage1_kind  <= op_kind;
    stage1_index <= op_index;
  end

  // stage 2: take the read word and every replacement half, each cleared unless it is picked
  logic          stage2_valid, stage2_slot, stage2_udp;
  logic [3:0]    stage2_flags;
  logic [31:0]   stage2_built;
  logic [15:0]   stage2_read_upper, stage2_read_lower;
  logic [7:0]    stage2_ttl;
  logic          stage2_patch_upper, stage2_patch_lower;
  logic [15:0]   stage2_patch_term, stage2_patch_old;
  logic          stage2_old_zero, stage2_old_is_term;
  logic [15:0]   stage1_patch_old;
  logic [31:0]   stage1_read;
  logic          stage1_data;
  transfer_job_t stage1_work;
  checksum_job_t stage1_sums;
  source_t       stage1_upper, stage1_lower;

  assign stage1_work  = work[stage1_slot];
  assign stage1_sums  = work_checksum[stage1_slot];
  assign stage1_read  = read_word.data;
  assign stage1_data  = stage1_kind == OP_DATA;
  assign stage1_upper = upper_code(stage1_index, stage1_work);
  assign stage1_lower = lower_code(stage1_index, stage1_work);

  // Build start and end words a cycle after their operation, because a slot issues its start
  // word in the cycle of its load. Both carry the frame length in their low bits, and a data
  // or fill word leaves the built word as zero.
  logic [3:0]  built_flags;
  logic [31:0] built_data;

  always_comb begin
    built_flags = FLAGS_DATA;
    built_data  = '0;
    if (stage1_kind == OP_START) begin
      built_flags                        = FLAGS_START;
      built_data[START_LENGTH_LSB +: 12] = stage1_work.length;
      built_data[START_COMPLETE_BIT]     = stage1_work.complete;
      if (stage1_work.host) begin
        built_data[START_REASON_LSB +: 4] = stage1_work.reason;
        built_data[START_PORT_LSB +: 3]   = 3'(LANE);
      end
    end else if (stage1_kind == OP_END) begin
      built_flags = FLAGS_END;
      built_data  = end_status[stage1_slot];
    end
  end

  // pick the checksum to patch before the adder stage
  assign stage1_patch_old = stage1_upper == FROM_L4_PATCH ? stage1_read[31:16] : stage1_read[15:0];

  // Clear each unpicked half in its register, because the clear maps onto the flip-flop reset
  // and leaves only an OR tree for the merge. The TTL byte shares the lower half of word 5
  // with the protocol.
  always_ff @(posedge core_clk) begin
    if (core_rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
    stage2_slot        <= stage1_slot;
    stage2_flags       <= built_flags;
    stage2_built       <= built_data;
    stage2_read_upper  <= stage1_data && stage1_upper == FROM_DATA ? stage1_read[31:16] : '0;
    stage2_read_lower[15:8] <= stage1_data && stage1_lower == FROM_DATA ? stage1_read[15:8] : '0;
    stage2_read_lower[7:0]  <= stage1_data && (stage1_lower == FROM_DATA || stage1_lower == FROM_TTL)
                               ? stage1_read[7:0] : '0;
    stage2_ttl         <= stage1_data && stage1_lower == FROM_TTL ? stage1_read[15:8] - 8'd1 : '0;
    stage2_patch_upper <= stage1_data && stage1_upper == FROM_L4_PATCH;
    stage2_patch_lower <= stage1_data && stage1_lower == FROM_L4_PATCH;
    stage2_patch_term  <= stage1_sums.l4_value;
    stage2_patch_old   <= stage1_patch_old;
    stage2_old_zero    <= stage1_patch_old == '0;
    stage2_old_is_term <= stage1_patch_old == stage1_sums.l4_value;
    stage2_udp         <= stage1_work.l4_kind == L4_UDP;
  end

  logic [1:0][15:0] slot_upper, slot_lower;

  for (genvar s = 0; s < 2; s++) begin : fields
    logic [UPPER_FIELDS-1:0]       up;
    logic [LOWER_FIELDS-1:0]       low;
    logic [UPPER_FIELDS-1:0][15:0] upper_field;
    logic [LOWER_FIELDS-1:0][15:0] lower_field;

    assign up  = stage1_data && stage1_slot == 1'(s) ? upper_pick(stage1_upper) : '0;
    assign low = stage1_data && stage1_slot == 1'(s) ? lower_pick(stage1_lower) : '0;

    always_ff @(posedge core_clk) begin
      upper_field[0] <= up[0] ? work[s].dest_mac[47:32] : '0;
      upper_field[1] <= up[1] ? work[s].dest_mac[15:0] : '0;
      upper_field[2] <= up[2] ? work[s].source_mac[31:16] : '0;
      upper_field[3] <= up[3] ? work_checksum[s].ip_checksum : '0;
      upper_field[4] <= up[4] ? work[s].new_addr[15:0] : '0;
      upper_field[5] <= up[5] ? work_checksum[s].l4_value : '0;
      upper_field[6] <= up[6] ? work[s].new_port : '0;
      lower_field[0] <= low[0] ? work[s].dest_mac[31:16] : '0;
      lower_field[1] <= low[1] ? work[s].source_mac[47:32] : '0;
      lower_field[2] <= low[2] ? work[s].source_mac[15:0] : '0;
      lower_field[3] <= low[3] ? work[s].new_addr[31:16] : '0;
      lower_field[4] <= low[4] ? work[s].new_port : '0;
    end

    always_comb begin
      slot_upper[s] = '0;
      for (int k = 0; k < UPPER_FIELDS; k++)
        slot_upper[s] = slot_upper[s] | upper_field[k];
      slot_lower[s] = '0;
      for (int k = 0; k < LOWER_FIELDS; k++)
        slot_lower[s] = slot_lower[s] | lower_field[k];
    end
  end

  // stage 3: rewrite and send
  // The TCP and UDP checksums are patched from the value streaming past, as the ones'
  // complement of the old value plus the term. Both carries are formed side by side.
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

  // merge the halves
  logic [15:0] upper, lower;

  assign upper = stage2_built[31:16] | slot_upper[0] | slot_upper[1] | stage2_read_upper |
                 ({16{stage2_patch_upper}} & patched);
  assign lower = stage2_built[15:0] | slot_lower[0] | slot_lower[1] | stage2_read_lower |
                 {stage2_ttl, 8'd0} | ({16{stage2_patch_lower}} & patched);

  always_ff @(posedge core_clk) begin
    if (core_rst)
      source_valid <= 1'b0;
    else
      source_valid <= stage2_valid;
    source_slot <= stage2_slot;
    source_word <= {stage2_flags, upper, lower};
  end

`ifndef SYNTHESIS
  // check the registered zero test against the adder
  logic [15:0] patch_full;

  assign patch_full = ~(patch_sum[16] ? patch_sum_carry[15:0] : patch_sum[15:0]);

  always @(posedge core_clk)
    if (stage2_valid && stage2_udp && (stage2_patch_upper || stage2_patch_lower) &&
        !stage2_old_zero && stage2_old_is_term != (patch_full == '0))
      $error("lane %0d: UDP zero test disagrees with the adder for %h", LANE, patch_old);
`endif

endmodule
