// Binding table with registered ports

module binding_table_ooc
  import cgnat_pkg::*;
  import reg_pkg::*;
  import engine_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst,
  input  lane_pkg::global_config_t      global_config,
  input  reg_pkg::table_config_t        table_config,

  input  logic [3:0]                    int_lookup_valid,
  input  int_lookup_req_t [3:0]         int_lookup_req,
  output logic [3:0]                    int_lookup_ready,
  output lookup_resp_t                  int_lookup_resp,

  input  logic [3:0]                    ext_lookup_valid,
  input  ext_lookup_req_t [3:0]         ext_lookup_req,
  output logic [3:0]                    ext_lookup_ready,
  output lookup_resp_t                  ext_lookup_resp,

  input  logic [3:0]                    insert_valid,
  input  insert_req_t [3:0]             insert_req,
  output logic [3:0]                    insert_ready,
  output insert_resp_t                  insert_resp,

  input  logic                          command_valid,
  input  reg_pkg::table_command_t       command,
  output logic                          command_ready,
  output logic                          response_valid,
  output reg_pkg::table_response_t      response,

  output reg_pkg::global_events_t       events,
  output logic                          sweeping,
  output logic                          sweep_done,
  output logic                          poisoned,
  output logic [PTR_W-1:0]              poison_pointer,
  output logic                          poison_running,
  output logic [3:0]                    poison_waiting,
  output logic [PTR_W-1:0]              high_water,
  output logic [PTR_W-1:0]              bound
);

  // Register the inputs as the lanes, the register block and the reset tree do
  logic                     rst;
  lane_pkg::global_config_t global_config_q;
  reg_pkg::table_config_t   table_config_q;
  logic [3:0]               int_lookup_valid_q;
  int_lookup_req_t [3:0]    int_lookup_req_q;
  logic [3:0]               ext_lookup_valid_q;
  ext_lookup_req_t [3:0]    ext_lookup_req_q;
  logic [3:0]               insert_valid_q;
  insert_req_t [3:0]        insert_req_q;
  logic                     command_valid_q;
  reg_pkg::table_command_t  command_q;

  always_ff @(posedge core_clk) begin
    rst                <= core_rst;
    global_config_q    <= global_config;
    table_config_q     <= table_config;
    int_lookup_valid_q <= int_lookup_valid;
    int_lookup_req_q   <= int_lookup_req;
    ext_lookup_valid_q <= ext_lookup_valid;
    ext_lookup_req_q   <= ext_lookup_req;
    insert_valid_q     <= insert_valid;
    insert_req_q       <= insert_req;
    command_valid_q    <= command_valid;
    command_q          <= command;
  end

  logic [3:0]                int_ready;
  lookup_resp_t              int_resp;
  logic [3:0]                ext_ready;
  lookup_resp_t              ext_resp;
  logic [3:0]                ins_ready;
  insert_resp_t              ins_resp;
  logic                      cmd_ready;
  logic                      resp_valid;
  reg_pkg::table_response_t  resp;
  reg_pkg::global_events_t   table_events;
  logic                      table_sweeping;
  logic                      table_sweep_done;
  logic                      table_poisoned;
  logic [PTR_W-1:0]          table_poison_pointer;
  logic                      table_poison_running;
  logic [3:0]                table_poison_waiting;
  logic [PTR_W-1:0]          table_high_water;
  logic [PTR_W-1:0]          table_bound;

  binding_table table_unit (
    .core_clk,
    .core_rst         (rst),
    .global_config    (global_config_q),
    .table_config     (table_config_q),
    .int_lookup_valid (int_lookup_valid_q),
    .int_lookup_req   (int_lookup_req_q),
    .int_lookup_ready (int_ready),
    .int_lookup_resp  (int_resp),
    .ext_lookup_valid (ext_lookup_valid_q),
    .ext_lookup_req   (ext_lookup_req_q),
    .ext_lookup_ready (ext_ready),
    .ext_lookup_resp  (ext_resp),
    .insert_valid     (insert_valid_q),
    .insert_req       (insert_req_q),
    .insert_ready     (ins_ready),
    .insert_resp      (ins_resp),
    .command_valid    (command_valid_q),
    .command          (command_q),
    .command_ready    (cmd_ready),
    .response_valid   (resp_valid),
    .response         (resp),
    .events           (table_events),
    .sweeping         (table_sweeping),
    .sweep_done       (table_sweep_done),
    .poisoned         (table_poisoned),
    .poison_pointer   (table_poison_pointer),
    .poison_running   (table_poison_running),
    .poison_waiting   (table_poison_waiting),
    .high_water       (table_high_water),
    .bound            (table_bound)
  );

  // Register the outputs
  always_ff @(posedge core_clk) begin
    int_lookup_ready <= int_ready;
    int_lookup_resp  <= int_resp;
    ext_lookup_ready <= ext_ready;
    ext_lookup_resp  <= ext_resp;
    insert_ready     <= ins_ready;
    insert_resp      <= ins_resp;
    command_ready    <= cmd_ready;
    response_valid   <= resp_valid;
    response         <= resp;
    events           <= table_events;
    sweeping         <= table_sweeping;
    sweep_done       <= table_sweep_done;
    poisoned         <= table_poisoned;
    poison_pointer   <= table_poison_pointer;
    poison_running   <= table_poison_running;
    poison_waiting   <= table_poison_waiting;
    high_water       <= table_high_water;
    bound            <= table_bound;
  end

endmodule
