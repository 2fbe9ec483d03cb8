// Control, status and event counter registers in the core domain.
module sfc_regs
  import sfc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // CROSSING FROM THE APB DOMAIN
  input  logic             request,
  input  logic             write,
  input  logic [11:2]      address,
  input  logic [31:0]      write_data,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic             error,

  // EVENTS
  input  logic [2:0]       rsp_valid,
  input  logic [2:0][1:0]  rsp_status,
  input  logic [1:0]       store_written,
  input  logic [2:0]       rex_valid,
  input  logic [2:0]       rex_flag,
  input  logic             error_commit_order,
  input  logic             error_done_order,
  input  logic             error_squash_done,

  // POINTERS
  input  logic [9:0]       committed,
  input  logic [9:0]       allocated,
  input  logic [15:0]      filter_pointer_ext,

  output logic             forward_off
);

  // REGISTER MAP
  localparam logic [9:0] WORD_CONTROL  = 10'h000;
  localparam logic [9:0] WORD_STATUS   = 10'h001;
  localparam logic [9:0] WORD_WINDOW   = 10'h002;
  localparam logic [9:0] WORD_FILTER   = 10'h003;
  localparam logic [9:0] WORD_LOADS    = 10'h004;
  localparam logic [9:0] WORD_HITS     = 10'h005;
  localparam logic [9:0] WORD_PARTIALS = 10'h006;
  localparam logic [9:0] WORD_REPLAYS  = 10'h007;
  localparam logic [9:0] WORD_STORES   = 10'h008;
  localparam logic [9:0] WORD_FLAGS    = 10'h009;

  localparam int COUNTERS = 6;
  localparam int LOADS    = 0;
  localparam int HITS     = 1;
  localparam int PARTIALS = 2;
  localparam int REPLAYS  = 3;
  localparam int STORES   = 4;
  localparam int FLAGS    = 5;

  typedef enum logic [1:0] {
    IDLE,
    PERFORM,
    ANSWER,
    HOLD
  } state_t;

  state_t                     state;
  logic                       request_sync;
  logic                       armed;         // request seen low since reset
  logic                       stale;         // request was high at reset exit
  logic                       held_write;
  logic [9:0]                 held_address;
  logic [31:0]                held_write_data;
  logic                       count_off;
  logic [2:0]                 status;
  logic [COUNTERS-1:0][31:0]  counter;
  logic [COUNTERS-1:0][1:0]   increment;

  logic                       known_address;
  logic                       read_only;
  logic                       refused;
  logic                       perform;
  logic                       write_control;
  logic                       write_status;
  logic                       clear_counters;
  logic [31:0]                register_value;
  logic [COUNTERS-1:0][1:0]   event_count;

  // REQUEST CROSSING
  // Only the request is synchronized. The bridge holds address, data and
  // direction from one APB cycle before the request rises until it falls,
  // so they are captured directly once the synchronized request is seen.
  sfc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      held_write      <= write;
      held_address    <= address;
      held_write_data <= write_data;
      stale           <= ~armed;
    end
  end

  // DECODE
  assign known_address = held_address <= WORD_FLAGS;
  assign read_only     = held_address >= WORD_WINDOW;
  assign refused       = stale | ~known_address | (held_write & read_only);
  assign perform       = state == PERFORM && !refused;

  assign write_control  = perform && held_write && held_address == WORD_CONTROL;
  assign write_status   = perform && held_write && held_address == WORD_STATUS;
  assign clear_counters = write_control && held_write_data[2];

  always_comb begin
    register_value = '0;
    case (held_address)
      WORD_CONTROL:  register_value[1:0]   = {count_off, forward_off};
      WORD_STATUS:   register_value[2:0]   = status;
      WORD_WINDOW: begin
        register_value[9:0]   = committed;
        register_value[25:16] = allocated;
      end
      WORD_FILTER:   register_value[15:0]  = filter_pointer_ext;
      WORD_LOADS:    register_value        = counter[LOADS];
      WORD_HITS:     register_value        = counter[HITS];
      WORD_PARTIALS: register_value        = counter[PARTIALS];
      WORD_REPLAYS:  register_value        = counter[REPLAYS];
      WORD_STORES:   register_value        = counter[STORES];
      WORD_FLAGS:    register_value        = counter[FLAGS];
      default:       register_value        = '0;
    endcase
  end

  // HANDSHAKE
  // A request that is already high when the core domain leaves reset belongs
  // to a transfer the reset cut off. It is answered with the error bit and
  // not performed. Read data and error are loaded one cycle before the
  // acknowledge rises because the bridge takes them without synchronizers.
  // Once the acknowledge is high the bridge may be taking them, so a reset
  // keeps the answer until the synchronized request falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      if (!(state == HOLD && request_sync)) begin
        state       <= IDLE;
        acknowledge <= 1'b0;
        error       <= 1'b0;
        read_data   <= '0;
      end
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= PERFORM;
          end
        end
        PERFORM: begin
          error <= refused;
          if (!held_write && !refused) begin
            read_data <= register_value;
          end
          state <= ANSWER;
        end
        ANSWER: begin
          acknowledge <= 1'b1;
          state       <= HOLD;
        end
        HOLD: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            error       <= 1'b0;
            read_data   <= '0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_off <= 1'b0;
      count_off   <= 1'b0;
    end else if (write_control) begin
      forward_off <= held_write_data[0];
      count_off   <= held_write_data[1];
    end
  end

  // STATUS
  // An error in the cycle of a clearing write stays set, so no error is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (write_status && held_write_data[bit_index]) begin
          status[bit_index] <= 1'b0;
        end
      end
      if (error_commit_order) begin
        status[0] <= 1'b1;
      end
      if (error_done_order) begin
        status[1] <= 1'b1;
      end
      if (error_squash_done) begin
        status[2] <= 1'b1;
      end
    end
  end

  // EVENT COUNTS
  always_comb begin
    event_count = '0;
    for (int port = 0; port < 3; port++) begin
      if (rsp_valid[port]) begin
        event_count[LOADS] = event_count[LOADS] + 2'd1;
        if (rsp_status[port] == STATUS_HIT) begin
          event_count[HITS] = event_count[HITS] + 2'd1;
        end
        if (rsp_status[port] == STATUS_PARTIAL) begin
          event_count[PARTIALS] = event_count[PARTIALS] + 2'd1;
        end
        if (rsp_status[port] == STATUS_REPLAY) begin
          event_count[REPLAYS] = event_count[REPLAYS] + 2'd1;
        end
      end
      if (rex_valid[port] && rex_flag[port]) begin
        event_count[FLAGS] = event_count[FLAGS] + 2'd1;
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (store_written[port]) begin
        event_count[STORES] = event_count[STORES] + 2'd1;
      end
    end
  end

  // COUNTERS
  // Events are counted by the cycle they occur in: the increment register
  // sees COUNT_OFF and the clear in that same cycle, and the add follows one
  // cycle later to keep the long event wires off the adders.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      increment <= '0;
      counter   <= '0;
    end else begin
      if (count_off) begin
        increment <= '0;
      end else begin
        increment <= event_count;
      end
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= counter[index] + 32'(increment[index]);
      end
    end
  end

endmodule
