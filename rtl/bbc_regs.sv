// Configuration and status registers in clk_core with their side of the ring crossings.
module bbc_regs #(
  parameter int CHANNELS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    request,
  input  logic                    request_write,
  input  logic [7:0]              request_address,
  input  logic [31:0]             request_data,
  output logic                    acknowledge,
  output logic [47:0]             read_data,
  output logic                    core_running,
  output logic [32*CHANNELS-1:0]  cfg_step,
  output logic [CHANNELS-1:0]     cfg_step_write,
  output logic [2*CHANNELS-1:0]   cfg_if_sel,
  output logic [CHANNELS-1:0]     cfg_enable,
  output logic [CHANNELS-1:0]     cfg_hold,
  output logic [16*CHANNELS-1:0]  cfg_target,
  input  logic [32*CHANNELS-1:0]  threshold,
  input  logic [192*CHANNELS-1:0] power,
  input  logic                    ev_missing,
  input  logic                    ev_misplaced,
  input  logic                    ev_tick_ignored,
  input  logic                    ev_tick_offframe,
  input  logic                    ready,
  input  logic                    framed
);

  localparam int SIDEBANDS = 2 * CHANNELS;
  localparam int SNAPSHOTS = 4 * CHANNELS;

  localparam logic [7:0] TARGET_RESET = 8'd82;

  // CROSSING FROM CLK_RING
  logic request_sync;

  bbc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // HANDSHAKE
  // After a core reset a request that is still high belongs to a cancelled
  // packet, so nothing is accepted until the request has been seen low.
  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    LOAD,
    HOLD
  } phase_t;

  phase_t phase;
  logic   armed;
  logic   accept;

  assign accept = phase == IDLE && armed && request_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (accept) begin
            phase <= SELECT;
          end
        end
        SELECT: begin
          phase <= LOAD;
        end
        LOAD: begin
          phase       <= HOLD;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            phase       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request taken over from clk_ring, held until the next accept
  logic [7:0]  address;
  logic        write;
  logic [31:0] data;

  always_ff @(posedge clk) begin
    if (accept) begin
      address <= request_address;
      write   <= request_write;
      data    <= request_data;
    end
  end

  logic write_strobe;

  assign write_strobe = phase == SELECT && write;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_if_sel[2*c +: 2] <= 2'(c % 4);
        cfg_enable[c]        <= 1'b1;
        cfg_hold[c]          <= 1'b0;
        cfg_step_write[c]    <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        cfg_step_write[c] <= write_strobe && address == 8'(c);
        if (write_strobe && address == 8'(8 + c)) begin
          cfg_if_sel[2*c +: 2] <= data[1:0];
          cfg_enable[c]        <= data[2];
          cfg_hold[c]          <= data[3];
        end
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_step
    logic        clk_step;
    logic [31:0] cfg_step_q;

    bbc_bank_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (write_strobe && address == 8'(c)),
      .test_enable (scan_en),
      .clk_gated   (clk_step)
    );

    always_ff @(posedge clk_step or negedge rst_n) begin
      if (!rst_n) begin
        cfg_step_q <= 32'd0;
      end else begin
        cfg_step_q <= data[31:0];
      end
    end

    assign cfg_step[32*c +: 32] = cfg_step_q;
  end

  for (genvar s = 0; s < SIDEBANDS; s++) begin : g_target
    logic       clk_target;
    logic [7:0] cfg_target_q;

    bbc_bank_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (write_strobe && address == 8'(16 + s)),
      .test_enable (scan_en),
      .clk_gated   (clk_target)
    );

    always_ff @(posedge clk_target or negedge rst_n) begin
      if (!rst_n) begin
        cfg_target_q <= TARGET_RESET;
      end else begin
        cfg_target_q <= data[7:0];
      end
    end

    assign cfg_target[8*s +: 8] = cfg_target_q;
  end

  // EVENT COUNTERS
  logic [3:0]       events;
  logic [3:0][15:0] event_count;  // missing, misplaced, ignored ticks, off-frame ticks

  assign events = {ev_tick_offframe, ev_tick_ignored, ev_misplaced, ev_missing};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write_strobe && address == 8'(96 + i)) begin
          event_count[i] <= 16'd0;
        end else if (events[i] && event_count[i] != 16'hffff) begin
          event_count[i] <= event_count[i] + 16'd1;
        end
      end
    end
  end

  // READ SELECT, FIRST STAGE
  logic [31:0] select_step;
  logic [3:0]  select_control;
  logic [7:0]  select_target;
  logic [15:0] select_threshold;
  logic [47:0] select_power;
  logic [15:0] select_counter;
  logic [7:0]  select_status;

  always_ff @(posedge clk) begin
    select_step      <= '0;
    select_control   <= '0;
    select_target    <= '0;
    select_threshold <= '0;
    select_power     <= '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (address[2:0] == 3'(c)) begin
        select_step    <= cfg_step[32*c +: 32];
        select_control <= {cfg_hold[c], cfg_enable[c], cfg_if_sel[2*c +: 2]};
      end
    end
    for (int s = 0; s < SIDEBANDS; s++) begin
      if (address[3:0] == 4'(s)) begin
        select_target    <= cfg_target[8*s +: 8];
        select_threshold <= threshold[16*s +: 16];
      end
    end
    for (int p = 0; p < SNAPSHOTS; p++) begin
      if (address[4:0] == 5'(p)) begin
        select_power <= power[48*p +: 48];
      end
    end
    select_counter <= event_count[address[1:0]];
    select_status  <= {4'(CHANNELS), 2'b00, framed, ready};
  end

  // READ SELECT, SECOND STAGE
  // The holding register has no reset: the ring samples it only after the
  // acknowledge, and a core reset must not change it under that sample.
  logic [47:0] word;

  always_comb begin
    word = '0;
    if (address[7:3] == 5'b00000) begin
      word = 48'(select_step);
    end else if (address[7:3] == 5'b00001) begin
      word = 48'(select_control);
    end else if (address[7:4] == 4'b0001) begin
      word = 48'(select_target);
    end else if (address[7:4] == 4'b0010) begin
      word = 48'(select_threshold);
    end else if (address[7:5] == 3'b010) begin
      word = select_power;
    end else if (address[7:2] == 6'b011000) begin
      word = 48'(select_counter);
    end else if (address == 8'h64) begin
      word = 48'(select_status);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LOAD && !write) begin
      read_data <= word;
    end
  end

endmodule
