// Ring packet parser

module tcf_ring_parser
  import tcf_pkg::*;
#(
  parameter bit LANE_NODE = 1'b1,
  parameter int WRITE_BITS = 16
) (
  input  logic                  ring_clk,
  input  logic                  ring_reset_n,
  input  logic [7:0]            ring_in,
  input  logic                  ring_in_valid,
  output logic [7:0]            ring_out,
  output logic                  ring_out_valid,
  output logic [15:0]           address,
  input  logic                  local_hit,
  input  logic [15:0]           local_data,
  input  logic                  ring_up,
  input  logic                  write_ready,
  output logic                  write_push,
  output logic [5:0]            write_address,
  output logic [WRITE_BITS-1:0] write_data,
  output logic                  read_start,
  output logic [5:0]            read_address,
  input  logic                  read_waiting,
  input  logic [15:0]           read_data,
  input  logic                  read_refused
);

  localparam logic [15:0] RING_STATUS_ADDRESS = 16'h0040;
  localparam logic [2:0] OWN_NODE = LANE_NODE ? 3'd1 : 3'd0;

  localparam logic [7:0] STATUS_FILLED = 8'h80;
  localparam logic [7:0] STATUS_LATE = 8'h81;
  localparam logic [7:0] STATUS_REFUSED = 8'h82;

  typedef enum logic [3:0] {
    PHASE_COMMAND,
    PHASE_ADDRESS_HIGH,
    PHASE_ADDRESS_LOW,
    PHASE_DATA_HIGH,
    PHASE_DATA_LOW,
    PHASE_WAIT,
    PHASE_STATUS,
    PHASE_READ_HIGH,
    PHASE_READ_LOW,
    PHASE_PASS
  } phase_t;

  phase_t                phase;
  logic                  reading;
  logic [2:0]            remaining;
  logic [1:0]            wait_count;
  logic [WRITE_BITS-9:0] data_high;
  logic                  read_refused_seen;
  logic                  read_late;
  logic [15:0]           answer;
  logic                  write_refused;

  logic [1:0]            operation;
  logic [2:0]            node;
  logic                  taken;
  logic [7:0]            command_out;
  logic                  status_hit;
  logic                  core_hit;
  logic                  write_now;
  logic                  write_refuse;
  logic                  status_write;
  logic [7:0]            status_byte;
  logic [15:0]           answer_next;
  logic [7:0]            ring_out_next;
  logic                  ring_up_last;
  logic [2:0]            push_history;
  logic                  write_dropped;

  // decode the command byte
  assign operation = ring_in[7:6];
  assign node = ring_in[5:3];
  assign taken = ((operation == RING_WRITE || operation == RING_READ) && node == OWN_NODE)
              || (LANE_NODE && operation == RING_BROADCAST);

  // count the node field down on its way past a lane
  always_comb begin
    command_out = ring_in;
    if (LANE_NODE && (operation == RING_WRITE || operation == RING_READ) && node != 3'd0) begin
      command_out[5:3] = node - 3'd1;
    end
  end

  // decode the register
  assign status_hit = address == RING_STATUS_ADDRESS;
  assign core_hit = address[15:6] == '0 && !local_hit;

  // write one register
  assign write_now = ring_in_valid && phase == PHASE_DATA_LOW;
  // Decide each register when its last byte arrives, because the crossing
  // comes up a few ring cycles after a ring reset and a packet sent at once
  // must still be taken.
  assign write_push = write_now && core_hit && ring_up && write_ready;
  assign write_refuse = write_now && core_hit && (!ring_up || !write_ready);
  assign status_write = write_now && status_hit;
  assign write_address = address[5:0];
  assign write_data = {data_high, ring_in};

  // start a read-back on the last address byte
  assign read_start = ring_in_valid && phase == PHASE_ADDRESS_LOW && reading && ring_up && !read_waiting
                   && address[15:8] == 8'h00 && ring_in[7:6] == 2'b00;
  assign read_address = ring_in[5:0];

  // answer the read
  always_comb begin
    status_byte = STATUS_FILLED;
    answer_next = '0;
    if (status_hit) begin
      answer_next = {14'b0, write_refused, !ring_up};
    end else if (local_hit) begin
      answer_next = local_data;
    end else if (core_hit) begin
      if (read_refused_seen || !ring_up) begin
        status_byte = STATUS_REFUSED;
      end else if (read_late || read_waiting) begin
        status_byte = STATUS_LATE;
      end else if (read_refused) begin
        status_byte = STATUS_REFUSED;
      end else begin
        answer_next = read_data;
      end
    end
  end

  // follow the packet byte by byte
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      phase <= PHASE_COMMAND;
      reading <= 1'b0;
      remaining <= '0;
      wait_count <= '0;
      data_high <= '0;
      address <= '0;
      read_refused_seen <= 1'b0;
      read_late <= 1'b0;
      answer <= '0;
    end else if (!ring_in_valid) begin
      phase <= PHASE_COMMAND;
    end else begin
      case (phase)
        PHASE_COMMAND: begin
          reading <= operation == RING_READ;
          remaining <= ring_in[2:0];
          phase <= taken ? PHASE_ADDRESS_HIGH : PHASE_PASS;
        end
        PHASE_ADDRESS_HIGH: begin
          address[15:8] <= ring_in;
          phase <= PHASE_ADDRESS_LOW;
        end
        PHASE_ADDRESS_LOW: begin
          address[7:0] <= ring_in;
          read_refused_seen <= !ring_up;
          read_late <= ring_up && read_waiting;
          wait_count <= '0;
          phase <= reading ? PHASE_WAIT : PHASE_DATA_HIGH;
        end
        PHASE_DATA_HIGH: begin
          data_high <= ring_in[WRITE_BITS-9:0];
          phase <= PHASE_DATA_LOW;
        end
        PHASE_DATA_LOW: begin
          address <= address + 16'd1;
          remaining <= remaining - 3'd1;
          phase <= remaining == 3'd0 ? PHASE_PASS : PHASE_DATA_HIGH;
        end
        PHASE_WAIT: begin
          if (!ring_up) begin
            read_refused_seen <= 1'b1;
          end
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'(RING_WAIT_BYTES - 1)) begin
            phase <= PHASE_STATUS;
          end
        end
        PHASE_STATUS: begin
          answer <= answer_next;
          phase <= PHASE_READ_HIGH;
        end
        PHASE_READ_HIGH: begin
          phase <= PHASE_READ_LOW;
        end
        PHASE_READ_LOW: begin
          phase <= PHASE_PASS;
        end
        default: begin
          phase <= PHASE_PASS;
        end
      endcase
    end
  end

  // Count the writes of the last three ring cycles as refused when ring_up falls. ring_up follows
  // a core reset or BIST hold two ring cycles late, and the crossing clears the writes pushed
  // meanwhile, or one pushed just before that the core had not taken yet.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_up_last <= 1'b0;
      push_history <= '0;
    end else begin
      ring_up_last <= ring_up;
      push_history <= {push_history[1:0], write_push};
    end
  end

  assign write_dropped = ring_up_last && !ring_up && |push_history;

  // keep the refused-write flag
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      write_refused <= 1'b0;
    end else if (write_refuse || write_dropped) begin
      write_refused <= 1'b1;
    end else if (status_write) begin
      write_refused <= 1'b0;
    end
  end

  // replace the command and the answer bytes
  always_comb begin
    ring_out_next = ring_in;
    case (phase)
      PHASE_COMMAND: ring_out_next = command_out;
      PHASE_STATUS: ring_out_next = status_byte;
      PHASE_READ_HIGH: ring_out_next = answer[15:8];
      PHASE_READ_LOW: ring_out_next = answer[7:0];
      default: ring_out_next = ring_in;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_out <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out <= ring_out_next;
      ring_out_valid <= ring_in_valid;
    end
  end

endmodule
