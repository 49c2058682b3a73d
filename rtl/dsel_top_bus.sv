// Register bus master with the top registers and the partition write hold-off.
module dsel_top_bus
  import dsel_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  // marker pins
  input  logic        pix_valid,
  input  logic        pix_swath,
  // register port
  input  logic        pending,
  input  logic        command_write,
  input  logic [15:0] command_address,
  input  logic [14:0] command_data,
  output logic        done,
  output logic [31:0] read_data,
  // partitions: lanes 0 to 3, crossbar
  output logic [4:0]  cb_req,
  input  logic [31:0] lane0_rdata,
  input  logic [31:0] lane1_rdata,
  input  logic [31:0] lane2_rdata,
  input  logic [31:0] lane3_rdata,
  input  logic [31:0] xbar_rdata,
  // region map
  output logic        map_request,
  input  logic        map_done,
  input  logic [31:0] map_read_data,
  output logic [5:0]  inject_first,
  output logic        inject_first_enable,
  output logic [5:0]  inject_second,
  output logic        inject_second_enable,
  input  logic        inject_clear,
  // status and errors
  input  logic        row0_ready,
  input  logic        stream_enabled,
  input  logic        stream_error,
  input  logic        too_long,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrectable,
  input  logic        row0_not_ready
);

  localparam int HOLD_BITS = $clog2(SWITCH_HOLD + 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_TOP,
    STATE_LAUNCH,
    STATE_FINISH,
    STATE_READ,
    STATE_MAP
  } state_t;

  state_t               state;
  logic [2:0]           read_phase;
  logic                 read_last;
  logic [4:0]           target;             // cb_req of the access
  logic [HOLD_BITS-1:0] hold_count;
  logic                 marker;
  logic                 launch;
  logic                 switch_pending;
  logic [4:0]           error_flags;
  logic [4:0]           error_set;
  logic [4:0]           error_clear;
  logic [31:0]          top_value;
  logic [31:0]          partition_value;
  logic [31:0]          done_value;
  logic                 read_clk;

  // Bit 7 of ECC_INJECT
  logic unused_data;

  // DECODE
  logic [7:0] page;
  logic       decode_top;
  logic       decode_lane;
  logic       decode_broadcast;
  logic       decode_xbar;
  logic       decode_map;
  logic [4:0] decode_target;

  assign unused_data = command_data[7];
  assign page = command_address[15:8];
  assign decode_top = (page == 8'h00);
  assign decode_lane = (page[7:2] == 6'b000100);
  assign decode_broadcast = (page == 8'h14);
  assign decode_xbar = (page == 8'h20);
  assign decode_map = (command_address[15:11] == 5'b10000);

  // A broadcast read is answered by lane 0 alone.
  always_comb begin
    decode_target = '0;
    if (decode_lane) begin
      decode_target[3:0] = 4'b0001 << page[1:0];
    end
    if (decode_broadcast) begin
      decode_target[3:0] = command_write ? 4'b1111 : 4'b0001;
    end
    decode_target[4] = decode_xbar;
  end

  // HOLD-OFF
  // A partition write never lands between the lanes' and the crossbar's switch
  // to the staged tables, which lie up to SWITCH_HOLD cycles apart.
  assign marker = pix_valid & pix_swath;
  assign switch_pending = (hold_count != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_count <= '0;
    end else if (marker) begin
      hold_count <= HOLD_BITS'(SWITCH_HOLD);
    end else if (switch_pending) begin
      hold_count <= hold_count - HOLD_BITS'(1);
    end
  end

  assign launch = (state == STATE_LAUNCH) & pending
                & (~command_write | (~marker & ~switch_pending));

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      read_phase <= '0;
      target <= '0;
      cb_req <= '0;
    end else begin
      cb_req <= launch ? target : 5'b00000;
      if (state != STATE_IDLE & ~pending) begin
        state <= STATE_IDLE;
      end else begin
        case (state)
          STATE_IDLE: begin
            target <= decode_target;
            if (pending) begin
              if (decode_top) begin
                state <= STATE_TOP;
              end else if (decode_lane | decode_broadcast | decode_xbar) begin
                state <= STATE_LAUNCH;
              end else if (decode_map) begin
                state <= STATE_MAP;
              end
            end
          end
          STATE_LAUNCH: begin
            read_phase <= '0;
            if (launch) begin
              state <= command_write ? STATE_FINISH : STATE_READ;
            end
          end
          STATE_READ: begin
            read_phase <= read_phase + 3'd1;
            if (read_last) begin
              state <= STATE_IDLE;
            end
          end
          STATE_MAP: begin
            if (map_done) begin
              state <= STATE_IDLE;
            end
          end
          STATE_TOP,
          STATE_FINISH: begin
            state <= STATE_IDLE;
          end
          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  assign map_request = (state == STATE_MAP);

  // A partition's read data is taken at the third edge after the launch, the
  // crossbar's at the fifth, behind the register stage on each way.
  assign read_last = (read_phase == (target[4] ? 3'd4 : 3'd2));

  // DONE
  // An address that no register occupies is acknowledged at once and reads 0.
  always_comb begin
    case (state)
      STATE_IDLE:   done = pending & ~decode_top & ~decode_lane & ~decode_broadcast
                         & ~decode_xbar & ~decode_map;
      STATE_TOP:    done = pending;
      STATE_LAUNCH: done = 1'b0;
      STATE_FINISH: done = pending;
      STATE_READ:   done = pending & read_last;
      STATE_MAP:    done = pending & map_done;
      default:      done = 1'b0;
    endcase
  end

  // READ DATA
  always_comb begin
    case (command_address[7:0])
      8'h00:   top_value = BLOCK_ID;
      8'h01:   top_value = {29'd0, stream_enabled, switch_pending, row0_ready};
      8'h02:   top_value = {27'd0, error_flags};
      8'h03:   top_value = {17'd0, inject_second_enable, inject_second, 1'b0,
                            inject_first_enable, inject_first};
      default: top_value = '0;
    endcase
  end

  assign partition_value = (lane0_rdata & {32{target[0]}})
                         | (lane1_rdata & {32{target[1]}})
                         | (lane2_rdata & {32{target[2]}})
                         | (lane3_rdata & {32{target[3]}})
                         | (xbar_rdata & {32{target[4]}});

  always_comb begin
    if (command_write) begin
      done_value = '0;
    end else if (state == STATE_TOP) begin
      done_value = top_value;
    end else if (state == STATE_READ) begin
      done_value = partition_value;
    end else if (state == STATE_MAP) begin
      done_value = map_read_data;
    end else begin
      done_value = '0;
    end
  end

  // Read data keeps its value through a core reset until the host has taken it.
  dsel_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= done_value;
  end

  // ERROR
  // A flag set by the hardware in the cycle of a clearing write stays set.
  assign error_set = {row0_not_ready, ecc_uncorrectable, ecc_corrected, too_long, stream_error};
  assign error_clear = (state == STATE_TOP & pending & command_write & command_address[7:0] == 8'h02)
                     ? command_data[4:0] : 5'b00000;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // ECC_INJECT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_first <= '0;
      inject_first_enable <= 1'b0;
      inject_second <= '0;
      inject_second_enable <= 1'b0;
    end else if (state == STATE_TOP & pending & command_write & command_address[7:0] == 8'h03) begin
      inject_first <= command_data[5:0];
      inject_first_enable <= command_data[6];
      inject_second <= command_data[13:8];
      inject_second_enable <= command_data[14];
    end else if (inject_clear) begin
      inject_first <= '0;
      inject_first_enable <= 1'b0;
      inject_second <= '0;
      inject_second_enable <= 1'b0;
    end
  end

endmodule
