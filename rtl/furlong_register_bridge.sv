// Register port bridge from cfg_clk to core_clk. The configuration side takes
// the host's four-phase access, holds address and data in its own registers
// and raises an internal request. The core side captures them once the
// synchronized request is high, performs the access in the following cycle
// and raises its acknowledge, which returns through a second synchronizer.

module furlong_register_bridge (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_settled,
  output logic access_valid,
  output logic access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_REQUEST,
    CFG_DONE
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic request;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic acknowledge;
  logic acknowledge_synced;
  logic request_synced;
  logic [31:0] read_data;
  logic host_ack;

  // Configuration side
  furlong_sync u_acknowledge_sync (
    .clk(cfg_clk),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // A new request waits for the previous acknowledge to be seen low, so a
  // reset on either side never pairs a stale acknowledge with it
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state <= CFG_IDLE;
      request <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (reg_req && !acknowledge_synced) begin
            request <= 1'b1;
            cfg_state <= CFG_REQUEST;
          end
        end
        CFG_REQUEST: begin
          if (acknowledge_synced) begin
            request <= 1'b0;
            host_ack <= 1'b1;
            cfg_state <= CFG_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            host_ack <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_state == CFG_IDLE) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_write_data <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_state == CFG_REQUEST && acknowledge_synced) begin
      reg_rdata <= read_data;
    end
  end

  // reg_ack falls with the synchronized reset, one edge ahead of its register
  assign reg_ack = host_ack && cfg_rst_n;

  // Core side
  logic captured;

  furlong_sync u_request_sync (
    .clk(core_clk),
    .data_in(request),
    .data_out(request_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!request_synced) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!captured) begin
      captured <= core_settled;
    end else begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_synced && !captured) begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_write_data;
    end
  end

  assign access_valid = captured && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      read_data <= access_read_data;
    end
  end

endmodule
