module bje_tap
  import bje_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // memory BIST, status from the clk domain
  output logic start,
  input  logic busy,
  input  logic done,
  input  logic aborted,
  input  logic [LANES*LANE_MACROS-1:0] fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;
  logic [TAP_IR_BITS-1:0] instruction;
  logic [TAP_IR_BITS-1:0] instruction_shift;
  logic [MBIST_STATUS_BITS-1:0] data_shift;
  logic [MBIST_STATUS_BITS-1:0] data_capture;
  logic [MBIST_STATUS_BITS-1:0] data_shifted;
  logic busy_sync;
  logic done_sync;
  logic aborted_sync;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[TAP_IR_BITS-1:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // status bits cross from the clk domain, the fail bits are held while done is set
  bje_sync #(.STAGES(2)) u_busy_sync (.clk(tck), .rst_n(1'b1), .d(busy), .q(busy_sync));
  bje_sync #(.STAGES(2)) u_done_sync (.clk(tck), .rst_n(1'b1), .d(done), .q(done_sync));
  bje_sync #(.STAGES(2)) u_aborted_sync (.clk(tck), .rst_n(1'b1), .d(aborted), .q(aborted_sync));

  // data registers share one shift register, with tdi entering at the selected length
  always_comb begin
    data_capture = '0;
    data_shifted = {1'b0, data_shift[MBIST_STATUS_BITS-1:1]};
    case (instruction)
      IR_IDCODE: begin
        data_capture[31:0] = IDCODE;
        data_shifted[31] = tdi;
      end
      IR_MBIST_CONTROL: begin
        data_capture[0] = start;
        data_shifted[0] = tdi;
      end
      IR_MBIST_STATUS: begin
        data_capture = {fail & {LANES*LANE_MACROS{done_sync}}, aborted_sync, done_sync, busy_sync};
        data_shifted[MBIST_STATUS_BITS-1] = tdi;
      end
      default: begin
        data_shifted[0] = tdi;
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
      start <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: start <= 1'b0;
        CAPTURE_DR: data_shift <= data_capture;
        SHIFT_DR: data_shift <= data_shifted;
        UPDATE_DR: begin
          if (instruction == IR_MBIST_CONTROL) begin
            start <= data_shift[0];
          end
        end
        default: ;
      endcase
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
