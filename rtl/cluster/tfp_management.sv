module tfp_management (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request,
  input  logic [15:0]  request_address,
  input  logic         request_write,
  input  logic [31:0]  request_data,
  input  logic         request_tag,
  output logic         acknowledge,
  output logic         acknowledge_tag,
  output logic [31:0]  response_data,
  output logic         response_error,

  input  logic         system_ready,
  input  logic [5:0]   in_flight,
  input  logic         drain_busy,
  output logic         drain_mark,
  input  logic         taken_pulse,
  input  logic         verdict_pulse,
  input  logic         unknown_pulse,

  output logic         drop_unknown,
  output logic         source_key,
  output logic [15:0]  hash_seed,

  output logic         table_write,
  output logic [3:0]   table_entry,
  output logic [1:0]   table_word,
  output logic [31:0]  table_write_data,
  output logic [3:0]   table_read_entry,
  output logic [1:0]   table_read_word,
  input  logic [31:0]  table_read_data,

  output logic [7:0]   mgmt_request_valid,
  input  logic [7:0]   mgmt_request_ready,
  output logic         mgmt_request_write,
  output logic [11:0]  mgmt_request_address,
  output logic [31:0]  mgmt_request_data,
  input  logic [7:0]   mgmt_response_valid,
  input  logic [255:0] mgmt_response_data,
  input  logic [7:0]   mgmt_response_error
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    REQUEST,
    RESPONSE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic [5:0]  frames_in_flight;
  logic        abandoned;
  logic [15:0] access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic        access_tag;
  logic [31:0] descriptor_count;
  logic [31:0] verdict_count;
  logic [31:0] unknown_count;

  logic        partition_access;
  logic [2:0]  partition;
  logic        table_access;
  logic        register_hit;
  logic [31:0] register_data;

  tfp_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // decode
  assign partition_access = access_address[15];
  assign partition = access_address[14:12];
  assign table_access = access_address[15:6] == 10'd1 && access_address[1:0] != 2'd3;
  assign table_read_entry = access_address[5:2];
  assign table_read_word = access_address[1:0];

  // The ingress count drops on verdict_pulse, one edge after the verdict was handed over, so that
  // verdict is taken off here.
  assign frames_in_flight = in_flight - {5'd0, verdict_pulse};

  always_comb begin
    register_hit = 1'b1;
    register_data = '0;
    case (access_address)
      16'd1:   register_data = {30'd0, source_key, drop_unknown};
      16'd2:   register_data = {16'd0, hash_seed};
      16'd3:   register_data = {18'd0, frames_in_flight, 7'd0, system_ready};
      16'd4:   register_data = descriptor_count;
      16'd5:   register_data = verdict_count;
      16'd6:   register_data = unknown_count;
      default: begin
        register_hit = table_access;
        register_data = table_access ? table_read_data : 32'd0;
      end
    endcase
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
      drain_mark <= 1'b0;
      acknowledge <= 1'b0;
      acknowledge_tag <= 1'b0;
      response_data <= '0;
      response_error <= 1'b0;
      mgmt_request_valid <= '0;
      table_write <= 1'b0;
      drop_unknown <= 1'b0;
      source_key <= 1'b0;
      hash_seed <= '0;
    end else begin
      drain_mark <= 1'b0;
      table_write <= 1'b0;
      if (!request_seen) begin
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= EXECUTE;
            abandoned <= 1'b0;
            drain_mark <= 1'b1;
          end
        end

        EXECUTE: begin
          if (abandoned || !request_seen) begin
            state <= IDLE;
          end else if (system_ready && !drain_mark && !drain_busy) begin
            if (partition_access) begin
              mgmt_request_valid <= 8'd1 << partition;
              state <= REQUEST;
            end else begin
              if (access_write) begin
                case (access_address)
                  16'd1:   {source_key, drop_unknown} <= access_data[1:0];
                  16'd2:   hash_seed <= access_data[15:0];
                  default: table_write <= table_access;
                endcase
              end
              response_data <= access_write ? 32'd0 : register_data;
              response_error <= ~register_hit;
              acknowledge <= 1'b1;
              acknowledge_tag <= access_tag;
              state <= ACKNOWLEDGE;
            end
          end
        end

        REQUEST: begin
          if (|(mgmt_request_valid & mgmt_request_ready)) begin
            mgmt_request_valid <= '0;
            state <= RESPONSE;
          end
        end

        RESPONSE: begin
          if (mgmt_response_valid[partition]) begin
            if (abandoned || !request_seen) begin
              state <= IDLE;
            end else begin
              response_data <= mgmt_response_error[partition] ? 32'd0 : mgmt_response_data[32*partition +: 32];
              response_error <= mgmt_response_error[partition];
              acknowledge <= 1'b1;
              acknowledge_tag <= access_tag;
              state <= ACKNOWLEDGE;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // the request fields are held by the apb side while the request is high.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      access_address <= request_address;
      access_write <= request_write;
      access_data <= request_data;
      access_tag <= request_tag;
    end
  end

  // the register read behind access_address is a two-cycle path in the func constraints: a response
  // register never changes on the edge after the address did.
  assert property (@(posedge clk) disable iff (!rst_n)
    $changed(access_address) |=> $stable(response_data) && $stable(response_error));

  assign mgmt_request_write = access_write;
  assign mgmt_request_address = access_address[11:0];
  assign mgmt_request_data = access_data;

  assign table_entry = access_address[5:2];
  assign table_word = access_address[1:0];
  assign table_write_data = access_data;

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_count <= '0;
      verdict_count <= '0;
      unknown_count <= '0;
    end else begin
      descriptor_count <= descriptor_count + {31'd0, taken_pulse};
      verdict_count <= verdict_count + {31'd0, verdict_pulse};
      unknown_count <= unknown_count + {31'd0, unknown_pulse};
    end
  end

endmodule
