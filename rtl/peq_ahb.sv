// AHB-Lite register unit

module peq_ahb #(
  parameter int LANES = 12
) (
  // fabric side
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             core_ready_fabric,
  input  logic             ahb_sel,
  input  logic [15:0]      ahb_addr,
  input  logic [1:0]       ahb_trans,
  input  logic             ahb_write,
  input  logic [2:0]       ahb_size,
  input  logic [2:0]       ahb_burst,
  input  logic [3:0]       ahb_prot,
  input  logic             ahb_mastlock,
  input  logic             ahb_ready,
  input  logic [31:0]      ahb_wdata,
  output logic [31:0]      ahb_rdata,
  output logic             ahb_readyout,
  output logic             ahb_resp,

  // core side
  input  logic             clk,
  input  logic             rst_n,

  // configuration
  output logic [3:0]       cfg_lambda_m,
  output logic [3:0]       cfg_pshift,
  output logic             cfg_enable,

  // status sources
  input  logic             cap_busy,
  input  logic [1:0]       cap_full,
  input  logic             gain_busy,
  input  logic             seq_busy,
  input  logic             bist_running,
  input  logic             bist_done,
  input  logic             bist_fail,
  input  logic [LANES+9:0] bist_fail_map,
  input  logic [15:0]      seq_count_sent,
  input  logic [15:0]      seq_count_error,

  // coefficient window and valid bits
  output logic             ahb_window_request,
  output logic             ahb_window_write,
  output logic [8:0]       ahb_window_modem,
  output logic [4:0]       ahb_window_tap,
  output logic [31:0]      ahb_window_data,
  input  logic             store_window_done,
  input  logic             store_window_error,
  input  logic [31:0]      store_window_data,
  input  logic [339:0]     store_valid
);

  localparam logic [31:0] ID_VALUE = {16'h5045, 8'h01, 8'(LANES)};

  localparam logic [4:0] REG_ID = 5'd0;
  localparam logic [4:0] REG_CONFIG = 5'd1;
  localparam logic [4:0] REG_STATUS = 5'd2;
  localparam logic [4:0] REG_COUNT = 5'd3;
  localparam logic [4:0] REG_BIST_FAIL = 5'd4;
  localparam logic [4:0] REG_VALID_FIRST = 5'd8;
  localparam logic [4:0] REG_VALID_LAST = 5'd18;

  // Fabric side

  typedef enum logic [1:0] {
    F_READY,
    F_ERROR,
    F_HOLD,
    F_REQUEST
  } fabric_t;

  fabric_t     fabric_state;
  logic [2:0]  settle_count;
  logic        settled;
  logic        request;
  logic        ack_fabric;

  logic        pend_write;
  logic        pend_window;
  logic [4:0]  pend_register;
  logic [12:0] pend_offset;

  // Held while request is high and read by the core only after its synchronizer sees request.
  logic        cross_write;
  logic        cross_window;
  logic [4:0]  cross_register;
  logic [8:0]  cross_modem;
  logic [4:0]  cross_tap;
  logic [31:0] cross_wdata;

  // Written before acknowledge rises and held while it is high. They have no reset,
  // because the fabric can still load them for two hclk cycles after rst_n falls.
  logic [31:0] core_rdata;
  logic        core_error;
  logic        ack;

  // Decode the address phase
  logic        access;
  logic        addr_window;
  logic        addr_low;
  logic [4:0]  addr_register;
  logic        addr_mapped;
  logic        addr_writable;
  logic        addr_bad;
  logic        addr_id;

  assign access = ahb_sel && ahb_ready && ahb_trans[1];
  assign addr_window = ahb_addr[15] && (ahb_addr[14:7] != 8'hFF);
  assign addr_low = (ahb_addr[15:7] == 9'd0);
  assign addr_register = ahb_addr[6:2];
  assign addr_mapped = addr_window
                       || (addr_low && ((addr_register <= REG_BIST_FAIL)
                                        || ((addr_register >= REG_VALID_FIRST) && (addr_register <= REG_VALID_LAST))));
  assign addr_writable = addr_window || (addr_low && (addr_register == REG_CONFIG));
  assign addr_bad = (ahb_size != 3'b010) || (ahb_addr[1:0] != 2'b00) || !addr_mapped || (ahb_write && !addr_writable);
  assign addr_id = addr_low && (addr_register == REG_ID);

  // Split the window offset into modem and tap
  // The product by 2731 / 2^16 divides by 24 exactly for every offset below 8192.
  logic [24:0] offset_product;
  logic [8:0]  offset_modem;
  logic [4:0]  offset_tap;

  assign offset_product = pend_offset * 12'd2731;
  assign offset_modem = offset_product[24:16];
  assign offset_tap = 5'(pend_offset - ({4'd0, offset_modem} * 13'd24));

  // Synchronize the acknowledge
  peq_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_fabric)
  );

  // Hold off requests for eight cycles after hresetn. The core may still be serving
  // a request that the reset dropped, and must see request low and clear its
  // acknowledge before the synchronizer output can be trusted.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = (settle_count == 3'd7);

  // Answer the bus
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_state <= F_READY;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= 32'd0;
      request <= 1'b0;
      pend_write <= 1'b0;
      pend_window <= 1'b0;
      pend_register <= 5'd0;
      pend_offset <= 13'd0;
    end else begin
      case (fabric_state)
        F_READY: begin
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b0;
          if (access) begin
            if (addr_bad) begin
              ahb_readyout <= 1'b0;
              ahb_resp <= 1'b1;
              fabric_state <= F_ERROR;
            end else if (addr_id) begin
              ahb_rdata <= ID_VALUE;
            end else if (!core_ready_fabric) begin
              ahb_readyout <= 1'b0;
              ahb_resp <= 1'b1;
              fabric_state <= F_ERROR;
            end else begin
              ahb_readyout <= 1'b0;
              pend_write <= ahb_write;
              pend_window <= addr_window;
              pend_register <= addr_register;
              pend_offset <= ahb_addr[14:2];
              fabric_state <= F_HOLD;
            end
          end
        end
        F_ERROR: begin
          ahb_readyout <= 1'b1;
          fabric_state <= F_READY;
        end
        F_HOLD: begin
          if (!core_ready_fabric) begin
            ahb_resp <= 1'b1;
            fabric_state <= F_ERROR;
          end else if (settled && !ack_fabric) begin
            request <= 1'b1;
            fabric_state <= F_REQUEST;
          end
        end
        default: begin
          if (!core_ready_fabric) begin
            request <= 1'b0;
            ahb_resp <= 1'b1;
            fabric_state <= F_ERROR;
          end else if (ack_fabric) begin
            request <= 1'b0;
            if (!pend_write) begin
              ahb_rdata <= core_rdata;
            end
            if (core_error) begin
              ahb_resp <= 1'b1;
              fabric_state <= F_ERROR;
            end else begin
              ahb_readyout <= 1'b1;
              fabric_state <= F_READY;
            end
          end
        end
      endcase
    end
  end

  // Load the crossing command with the request
  always_ff @(posedge hclk) begin
    if ((fabric_state == F_HOLD) && settled && !ack_fabric) begin
      cross_write <= pend_write;
      cross_window <= pend_window;
      cross_register <= pend_register;
      cross_modem <= offset_modem;
      cross_tap <= offset_tap;
      cross_wdata <= ahb_wdata;
    end
  end

  // Core side

  typedef enum logic [1:0] {
    C_IDLE,
    C_EXEC,
    C_WINDOW,
    C_ACKED
  } core_t;

  core_t       core_state;
  logic        request_core;
  logic [1:0]  request_fill;
  logic        request_armed;
  logic        take;
  logic        dropped;
  logic        finish;

  logic        cmd_write;
  logic        cmd_window;
  logic [4:0]  cmd_register;

  // Synchronize the request
  peq_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Take a request only once it has been seen low after rst_n. A short core reset
  // can leave request high while the fabric answers the access with ERROR. The
  // synchronizer shows its reset value up to the second edge after the release,
  // so its output is trusted from then on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_fill <= 2'b00;
      request_armed <= 1'b0;
    end else begin
      request_fill <= {request_fill[0], 1'b1};
      if (request_fill[1] && !request_core) begin
        request_armed <= 1'b1;
      end
    end
  end

  assign take = (core_state == C_IDLE) && request_core && request_armed;

  // Capture the command
  always_ff @(posedge clk) begin
    if (take) begin
      cmd_write <= cross_write;
      cmd_window <= cross_window;
      cmd_register <= cross_register;
      ahb_window_data <= cross_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_window_write <= 1'b0;
      ahb_window_modem <= 9'd0;
      ahb_window_tap <= 5'd0;
    end else if (take) begin
      ahb_window_write <= cross_write;
      ahb_window_modem <= cross_modem;
      ahb_window_tap <= cross_tap;
    end
  end

  // Read the registers
  logic [351:0] valid_padded;
  logic [3:0]   valid_index;
  logic [31:0]  valid_word;
  logic [31:0]  config_value;
  logic [31:0]  register_value;

  assign valid_padded = {12'd0, store_valid};
  assign valid_index = 4'(cmd_register - REG_VALID_FIRST);
  always_comb begin
    valid_word = 32'd0;
    for (int word = 0; word < 11; word++) begin
      if (valid_index == 4'(word)) begin
        valid_word = valid_padded[32 * word +: 32];
      end
    end
  end

  assign config_value = {15'd0, cfg_enable, 4'd0, cfg_pshift, 4'd0, cfg_lambda_m};

  always_comb begin
    case (cmd_register)
      REG_CONFIG: begin
        register_value = config_value;
      end
      REG_STATUS: begin
        register_value = {24'd0, bist_fail, bist_done, bist_running, seq_busy, gain_busy, cap_full, cap_busy};
      end
      REG_COUNT: begin
        register_value = {seq_count_error, seq_count_sent};
      end
      REG_BIST_FAIL: begin
        register_value = 32'(bist_fail_map);
      end
      default: begin
        register_value = valid_word;
      end
    endcase
  end

  // Serve the command
  assign finish = ((core_state == C_EXEC) && !cmd_window) || ((core_state == C_WINDOW) && store_window_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= C_IDLE;
      dropped <= 1'b0;
      ack <= 1'b0;
      ahb_window_request <= 1'b0;
    end else begin
      case (core_state)
        C_IDLE: begin
          dropped <= 1'b0;
          if (take) begin
            core_state <= C_EXEC;
          end
        end
        C_EXEC: begin
          if (cmd_window) begin
            ahb_window_request <= 1'b1;
            core_state <= C_WINDOW;
          end
        end
        C_WINDOW: begin
          if (store_window_done) begin
            ahb_window_request <= 1'b0;
          end
        end
        default: begin
          if (!request_core) begin
            ack <= 1'b0;
            core_state <= C_IDLE;
          end
        end
      endcase

      // A request dropped by hresetn is finished without an acknowledge.
      if ((core_state == C_EXEC) || (core_state == C_WINDOW)) begin
        dropped <= dropped || !request_core;
      end
      if (finish) begin
        if (dropped || !request_core) begin
          core_state <= C_IDLE;
        end else begin
          ack <= 1'b1;
          core_state <= C_ACKED;
        end
      end
    end
  end

  // Write the answer
  always_ff @(posedge clk) begin
    if ((core_state == C_EXEC) && !cmd_window) begin
      core_rdata <= register_value;
      core_error <= 1'b0;
    end else if ((core_state == C_WINDOW) && store_window_done) begin
      core_rdata <= store_window_data;
      core_error <= store_window_error;
    end
  end

  // Hold the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lambda_m <= 4'd6;
      cfg_pshift <= 4'd4;
      cfg_enable <= 1'b1;
    end else if ((core_state == C_EXEC) && !cmd_window && cmd_write && (cmd_register == REG_CONFIG)) begin
      if (ahb_window_data[3:0] < 4'd4) begin
        cfg_lambda_m <= 4'd4;
      end else if (ahb_window_data[3:0] > 4'd10) begin
        cfg_lambda_m <= 4'd10;
      end else begin
        cfg_lambda_m <= ahb_window_data[3:0];
      end
      cfg_pshift <= ahb_window_data[11:8];
      cfg_enable <= ahb_window_data[16];
    end
  end

endmodule
