// APB3 slave that hands every transfer to the core-domain registers.
module sfc_apb_bridge (
  input  logic        clk_apb,
  input  logic        apb_rst_n,

  // APB PINS
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,       // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CROSSING TO THE CORE DOMAIN
  output logic        request,
  output logic        write,
  output logic [11:2] address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state;
  logic        select_pin;
  logic        enable_pin;
  logic        write_pin;
  logic [11:2] address_pin;
  logic [31:0] write_data_pin;
  logic        answered;             // PREADY was high in the previous cycle
  logic        access;
  logic        acknowledge_sync;

  // PIN CAPTURE
  always_ff @(posedge clk_apb) begin
    select_pin     <= apb_psel;
    enable_pin     <= apb_penable;
    write_pin      <= apb_pwrite;
    address_pin    <= apb_paddr[11:2];
    write_data_pin <= apb_pwdata;
  end

  // ACKNOWLEDGE CROSSING
  // Read data and error are not synchronized. The core side loads them one
  // core cycle before it raises the acknowledge and holds them while it is
  // high, through a core reset too, so they are stable when the
  // synchronized acknowledge is seen.
  sfc_sync u_acknowledge_sync (
    .clk (clk_apb),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // TRANSFER START
  // The captured access phase of a finished transfer is still visible in the
  // cycle after PREADY, so that cycle never starts a transfer.
  assign access = select_pin & enable_pin & ~answered;

  // HELD REQUEST
  // Address and data change one cycle before the request rises, so they have
  // settled when the core side sees its synchronized request.
  always_ff @(posedge clk_apb) begin
    if (state == IDLE && access) begin
      write      <= write_pin;
      address    <= address_pin;
      write_data <= write_data_pin;
    end
  end

  // HANDSHAKE
  // The bridge leaves reset waiting for the acknowledge to fall, because the
  // core side may still be answering a transfer that the reset cut off.
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      state       <= RELEASE;
      request     <= 1'b0;
      answered    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      answered    <= apb_pready;
      apb_pready  <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (access) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          request <= 1'b1;
          state   <= REQUEST;
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= error;
            if (!write) begin
              apb_prdata <= read_data;
            end
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
