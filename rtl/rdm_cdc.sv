// Register access and event crossing

module rdm_cdc (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        clk,
  input  logic        core_reset,

  // Fabric side
  input  logic        fabric_request,
  input  logic        fabric_write,
  input  logic [15:0] fabric_address,
  input  logic [31:0] fabric_wdata,
  output logic        fabric_done,
  output logic [31:0] fabric_rdata,
  output logic        fabric_error,
  output logic        fabric_core_in_reset,
  output logic [3:0]  fabric_events,

  // Core side
  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic [3:0]  core_events
);

  // Registered fabric reset
  logic        fabric_running;

  // The core half shows its state to hclk as two level bits. Each step into
  // BUSY and DONE changes one bit. Leaving DONE drops both bits at once, and
  // the passing values 01 and 10 read as neither idle nor done, so the skew
  // between the bits never gives the fabric half a false answer.
  localparam logic [1:0] CORE_IDLE = 2'b00;
  localparam logic [1:0] CORE_BUSY = 2'b01;
  localparam logic [1:0] CORE_DONE = 2'b11;

  // Fabric half state
  logic        fabric_clear;
  logic        fabric_start;
  logic        request_pending;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic [1:0]  core_state_fabric;
  logic        core_idle_fabric;
  logic        core_done_fabric;

  // Core half state
  logic        request_core;
  logic        fabric_running_core;
  logic        request_seen;
  logic        request_low_seen;
  logic        core_accept;
  logic [1:0]  core_state;
  logic [31:0] result_rdata;
  logic        result_error;

  // Event crossing state
  logic [3:0]  event_pending;
  logic [3:0]  event_send;
  logic [3:0]  event_toggle;
  logic [3:0]  event_toggle_fabric;
  logic [3:0]  event_seen;
  logic [3:0]  event_echo_core;

  // Synchronize the core reset
  rdm_sync #(
    .WIDTH (1)
  ) core_reset_sync (
    .clk      (hclk),
    .data_in  (core_reset),
    .data_out (fabric_core_in_reset)
  );

  // Synchronize the core state
  rdm_sync #(
    .WIDTH (2)
  ) core_state_sync (
    .clk      (hclk),
    .data_in  (core_state),
    .data_out (core_state_fabric)
  );

  // Clear on either reset
  assign fabric_clear = ~ahb_hresetn | fabric_core_in_reset;

  // Decode the core state
  assign core_idle_fabric = core_state_fabric == CORE_IDLE;
  assign core_done_fabric = core_state_fabric == CORE_DONE;

  // Start only on an idle core half. After a reset this also waits out an
  // access that the core took before the reset and still completes.
  assign fabric_start = fabric_request & ~request_pending & core_idle_fabric & ~fabric_clear;

  // Answer once the core holds the result
  assign fabric_done = request_pending & core_done_fabric & ~fabric_clear;

  // Request level
  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
      request_pending <= 1'b0;
    end else if (fabric_start) begin
      request_pending <= 1'b1;
    end else if (fabric_done) begin
      request_pending <= 1'b0;
    end
  end

  // Hold the access fields
  always_ff @(posedge hclk) begin
    if (fabric_start) begin
      held_write   <= fabric_write;
      held_address <= fabric_address;
      held_wdata   <= fabric_wdata;
    end
  end

  // Pass the held result. It is stable from the core's DONE until the
  // next access completes, and the AHB slave samples it with fabric_done.
  assign fabric_rdata = result_rdata;
  assign fabric_error = result_error;

  // Synchronize the request
  rdm_sync #(
    .WIDTH (1)
  ) request_sync (
    .clk      (clk),
    .data_in  (request_pending),
    .data_out (request_core)
  );

  // Register the fabric reset on hclk. The port itself carries the AHB
  // input delay, which would use up the crossing's one-period bound.
  always_ff @(posedge hclk) begin
    fabric_running <= ahb_hresetn;
  end

  // Synchronize the fabric reset
  rdm_sync #(
    .WIDTH (1)
  ) fabric_reset_sync (
    .clk      (clk),
    .data_in  (fabric_running),
    .data_out (fabric_running_core)
  );

  // Mask the request during the fabric reset
  assign request_seen = request_core & fabric_running_core;

  // Require a low request after the core reset, so that a request left
  // high from before the reset is never taken as a new one
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_low_seen <= 1'b0;
    end else if (!request_seen) begin
      request_low_seen <= 1'b1;
    end
  end

  // Accept a new request
  assign core_accept = (core_state == CORE_IDLE) & request_seen & request_low_seen;

  // Core state. BUSY runs to core_done even through a fabric reset, so
  // the tables always see the held fields stable for the whole access.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (core_accept) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (core_done) begin
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Issue one request pulse. It is decoded from flops rather than
  // registered, which saves one clk on every access.
  assign core_request = core_accept;

  // Drive the held fields
  assign core_write   = held_write;
  assign core_address = held_address;
  assign core_wdata   = held_wdata;

  // Capture the result
  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY && core_done) begin
      result_rdata <= core_rdata;
      result_error <= core_error;
    end
  end

  // Send when the last toggle came back. Events that arrive while a toggle
  // is on its way wait in event_pending and merge into one later pulse.
  assign event_send = event_pending & ~(event_toggle ^ event_echo_core);

  // Core toggles
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_pending <= 4'b0;
      event_toggle  <= 4'b0;
    end else begin
      event_pending <= (event_pending & ~event_send) | core_events;
      event_toggle  <= event_toggle ^ event_send;
    end
  end

  // Synchronize the toggles
  rdm_sync #(
    .WIDTH (4)
  ) event_toggle_sync (
    .clk      (hclk),
    .data_in  (event_toggle),
    .data_out (event_toggle_fabric)
  );

  // Track the toggles without a reset. The core reset drops every toggle
  // to zero, and the mask below hides that change, since the synchronized
  // core reset rises no later than the dropped toggle arrives.
  always_ff @(posedge hclk) begin
    event_seen <= event_toggle_fabric;
  end

  // Pulse on each change
  assign fabric_events = (event_toggle_fabric ^ event_seen) & {4{~fabric_core_in_reset}};

  // Return the toggles
  rdm_sync #(
    .WIDTH (4)
  ) event_echo_sync (
    .clk      (clk),
    .data_in  (event_seen),
    .data_out (event_echo_core)
  );

endmodule
