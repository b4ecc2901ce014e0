// Configuration and status crossing

module dcc_cdc (
  input  logic        ctl_clock,
  input  logic        ctl_reset_n,
  input  logic        core_clock,
  input  logic        core_reset_n,

  input  logic        register_enable,
  input  logic [3:0]  register_source,
  input  logic [3:0]  register_target,
  output logic        status_ready,
  output logic        status_busy,
  output logic [31:0] status_tiles,

  output logic        config_enable,
  output logic        east_config_enable,
  output logic [3:0]  config_source,
  output logic [3:0]  config_target,
  input  logic        core_ready,
  input  logic        core_busy,
  input  logic [31:0] core_tiles
);

  logic        request;
  logic        acknowledge;
  logic        request_synced;
  logic        acknowledge_synced;
  logic        round_done;
  logic        status_primed;
  logic        answer;
  logic [8:0]  config_hold;
  logic [33:0] status_hold;

  // Control side

  dcc_sync u_acknowledge_sync (
    .clock(ctl_clock),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  assign round_done = acknowledge_synced == request;

  // Start the next round
  always_ff @(posedge ctl_clock) begin
    if (!ctl_reset_n) begin
      request <= 1'b0;
      status_primed <= 1'b0;
    end else if (round_done) begin
      request <= ~request;
      status_primed <= 1'b1;
    end
  end

  // Skip the status of the first round after a control reset, because that
  // round can end without an answer and the holding register may be unloaded.
  always_ff @(posedge ctl_clock) begin
    if (!ctl_reset_n) begin
      status_ready <= 1'b0;
      status_busy <= 1'b0;
      status_tiles <= 32'd0;
    end else if (round_done && status_primed) begin
      {status_ready, status_busy, status_tiles} <= status_hold;
    end
  end

  // Hold the register still during a control reset, because the core may
  // still be capturing it for the last request.
  always_ff @(posedge ctl_clock) begin
    if (ctl_reset_n && round_done) begin
      config_hold <= {register_enable, register_source, register_target};
    end
  end

  // Core side

  dcc_sync u_request_sync (
    .clock(core_clock),
    .data_in(request),
    .data_out(request_synced)
  );

  assign answer = request_synced != acknowledge;

  // Load the configuration copy and answer
  // The core answers every round, in reset too, so that the control side's
  // status follows the core through a reset. In reset the acknowledge takes
  // the request, which answers a pending round and leaves a finished one, and
  // the configuration copy stays disabled until the first answer after the
  // release. The east column's broadcast takes its own copy of the enable,
  // because its clock gates stand along the channel between the lane columns,
  // over 300 um from the west column's.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      acknowledge <= request_synced;
      config_enable <= 1'b0;
      east_config_enable <= 1'b0;
      config_source <= 4'd0;
      config_target <= 4'd0;
    end else if (answer) begin
      acknowledge <= ~acknowledge;
      {config_enable, config_source, config_target} <= config_hold;
      east_config_enable <= config_hold[8];
    end
  end

  // Hold status for the control side
  // It changes only with an answer, so it is stable while the control side
  // samples it. A core in reset reports READY 0, BUSY 0 and TILES 0.
  always_ff @(posedge core_clock) begin
    if (answer) begin
      status_hold <= core_reset_n ? {core_ready, core_busy, core_tiles} : 34'd0;
    end
  end

endmodule
