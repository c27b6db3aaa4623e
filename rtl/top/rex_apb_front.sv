// APB front end in the pclk domain. An access is passed to the core domain by a four-phase request
// and acknowledge, with its address and data set up one pclk cycle before the request rises and held
// until the next access. The response is taken once the acknowledge is seen, and an access completes
// at once with PSLVERR while the core domain is in reset.
module rex_apb_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_hold,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_read_data,
  input  logic        core_ready
);

  // Port registers
  logic        select;
  logic        enable;
  logic        write;
  logic [9:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= apb_psel;
      enable <= apb_penable;
    end
  end

  // Byte address bits 1:0 are ignored
  logic [1:0] unused_address;

  assign unused_address = apb_paddr[1:0];

  always_ff @(posedge clk) begin
    write <= apb_pwrite;
    address <= apb_paddr[11:2];
    write_data <= apb_pwdata;
  end

  // Core domain status. These synchronizers are not cleared by the APB reset: they must show the core
  // side as it is when the reset ends, or a new access could start against a stale acknowledge or be
  // refused although the core is running.
  logic acknowledge_seen;
  logic core_ready_seen;

  rex_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  rex_sync u_core_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // Access sequence. The port registers still show the finished access in the cycle after PREADY,
  // so that cycle is skipped before a new access is looked for.
  typedef enum logic [2:0] {
    IDLE,
    ARM,
    WAIT,
    DONE,
    SKIP
  } state_t;

  state_t      state;
  logic        ready;
  logic        error;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
    end else begin
      ready <= 1'b0;
      case (state)
        IDLE: begin
          if (select & enable) begin
            if (core_ready_seen) begin
              state <= ARM;
            end else begin
              state <= DONE;
              ready <= 1'b1;
              error <= 1'b1;
              read_data <= '0;
            end
          end
        end
        ARM: begin
          if (!core_ready_seen) begin
            state <= DONE;
            ready <= 1'b1;
            error <= 1'b1;
            read_data <= '0;
          end else if (!acknowledge_seen) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_seen) begin
            state <= DONE;
            request <= 1'b0;
            ready <= 1'b1;
            error <= response_error;
            read_data <= response_read_data;
          end else if (!core_ready_seen) begin
            state <= DONE;
            request <= 1'b0;
            ready <= 1'b1;
            error <= 1'b1;
            read_data <= '0;
          end
        end
        DONE: begin
          state <= SKIP;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields, held from ARM until the next access
  always_ff @(posedge clk) begin
    if ((state == IDLE) & select & enable) begin
      request_write <= write;
      request_address <= address;
      request_write_data <= write_data;
    end
  end

  assign apb_pready = ready & rst_n_hold;
  assign apb_pslverr = error;
  assign apb_prdata = read_data;

endmodule
