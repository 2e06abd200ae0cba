// AXI4-Lite register file on axi_clk.
//
// One write and one read are handled at a time. A write executes one cycle
// after both its address and data are held, so a read accepted at the same
// edge still returns the old value. A commit or clear flips the request
// toggle and waits for the core's capture toggle to match before it answers,
// or answers SLVERR if it sees the core in reset first. Every core signal
// read here is a level sampled on a timed one-cycle path.
module lpm_axi_regs
  import lpm_pkg::*;
(
  input  logic                         axi_clk,
  input  logic                         axi_rst,
  input  logic                         axi_rst_next,

  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [11:2]                  s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [11:2]                  s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  // core-domain levels
  input  logic                         core_rst,
  input  logic                         busy,
  input  logic                         capture_toggle,
  input  logic                         lookup_enable,
  input  logic [LANES-1:0][4:0][31:0]  count,

  // to the core
  output logic                         request_toggle,
  output logic                         request_clear,
  output logic [2:0]                   staged_table,
  output logic [10:0]                  staged_index,
  output logic [UPDATE_BITS-1:0]       staged_data,
  output logic                         control_write,
  output logic                         control_enable,
  output logic                         control_clear
);

  localparam logic [31:0] ID_VALUE = 32'h4C50_4D31;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // word addresses
  localparam logic [9:0] ADDR_ID      = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS  = 10'h002;
  localparam logic [9:0] ADDR_COMMAND = 10'h003;
  localparam logic [9:0] ADDR_TARGET  = 10'h004;
  localparam logic [9:0] ADDR_DATA0   = 10'h008;
  localparam logic [9:0] ADDR_DATA5   = 10'h00D;

  localparam logic [7:0] OP_COMMIT = 8'd1;
  localparam logic [7:0] OP_CLEAR  = 8'd2;

  // write channel
  logic        aw_take;
  logic        w_take;
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        response_done;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        command_wait;
  logic        execute;

  logic        write_control;
  logic        write_command;
  logic        write_target;
  logic        write_staged;
  logic        write_readonly;
  logic        command_refused;
  logic        command_accept;
  logic [7:0]  command_op;
  logic        write_counter;

  assign aw_take       = s_axi_awvalid & s_axi_awready;
  assign w_take        = s_axi_wvalid & s_axi_wready;
  assign response_done = s_axi_bvalid & s_axi_bready;

  assign aw_held_next = ~response_done & (aw_held | aw_take);
  assign w_held_next  = ~response_done & (w_held | w_take);

  always_ff @(posedge axi_clk) begin
    if (axi_rst | axi_rst_next) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      s_axi_awready <= ~aw_held_next;
      s_axi_wready  <= ~w_held_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      write_word <= s_axi_awaddr;
    end
    if (w_take) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // write decode
  assign execute = aw_held & w_held & ~command_wait & ~s_axi_bvalid;

  assign write_control  = write_word == ADDR_CONTROL;
  assign write_command  = write_word == ADDR_COMMAND;
  assign write_target   = write_word == ADDR_TARGET;
  assign write_staged   = (write_word >= ADDR_DATA0) && (write_word <= ADDR_DATA5);
  assign write_readonly = (write_word == ADDR_ID) || (write_word == ADDR_STATUS) || write_counter;

  // Counters sit at 0x100 + 0x20 * lane + 4 * kind, kind 0 to 4.
  assign write_counter = (write_word[9:5] == 5'b00010) && (write_word[2:0] <= 3'd4);

  assign command_op      = write_data[7:0];
  assign command_refused = busy | core_rst | ~write_strobe[0]
                         | ((command_op != OP_COMMIT) && (command_op != OP_CLEAR))
                         | ((command_op == OP_COMMIT) && (staged_table[2:1] == 2'b11));
  assign command_accept  = execute & write_command & ~command_refused & ~axi_rst & ~axi_rst_next;

  // write response
  always_ff @(posedge axi_clk) begin
    if (axi_rst | axi_rst_next) begin
      s_axi_bvalid <= 1'b0;
      command_wait <= 1'b0;
    end else if (response_done) begin
      s_axi_bvalid <= 1'b0;
    end else if (command_wait) begin
      if (core_rst) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= SLVERR;
        command_wait <= 1'b0;
      end else if (capture_toggle == request_toggle) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= OKAY;
        command_wait <= 1'b0;
      end
    end else if (execute) begin
      if (write_command) begin
        if (command_refused) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp  <= SLVERR;
        end else begin
          command_wait <= 1'b1;
        end
      end else if (write_control) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= core_rst ? SLVERR : OKAY;
      end else begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= (write_target | write_staged | write_readonly) ? OKAY : SLVERR;
      end
    end
  end

  // The request toggle has no AXI reset; see the capture logic in the update
  // engine for how the two toggles are kept aligned.
  always_ff @(posedge axi_clk) begin
    if (core_rst) begin
      request_toggle <= 1'b0;
    end else if (command_accept) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (command_accept) begin
      request_clear <= command_op == OP_CLEAR;
    end
  end

  // CONTROL level, held for one axi_clk cycle
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      control_write <= 1'b0;
    end else begin
      control_write <= execute & write_control & ~core_rst & write_strobe[0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (execute & write_control) begin
      control_enable <= write_data[0];
      control_clear  <= write_data[1];
    end
  end

  // staged update
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      staged_table <= 3'd0;
      staged_index <= 11'd0;
    end else if (execute & write_target) begin
      if (write_strobe[0]) begin
        staged_index[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        staged_index[10:8] <= write_data[10:8];
      end
      if (write_strobe[2]) begin
        staged_table <= write_data[18:16];
      end
    end
  end

  for (genvar word = 0; word < 5; word++) begin : g_staged_word
    for (genvar lane = 0; lane < 4; lane++) begin : g_byte
      always_ff @(posedge axi_clk) begin
        if (axi_rst) begin
          staged_data[32*word + 8*lane +: 8] <= 8'd0;
        end else if (execute && write_word == ADDR_DATA0 + 10'(word) && write_strobe[lane]) begin
          staged_data[32*word + 8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      staged_data[161:160] <= 2'd0;
    end else if (execute && write_word == ADDR_DATA5 && write_strobe[0]) begin
      staged_data[161:160] <= write_data[1:0];
    end
  end

  // read channel
  logic        ar_take;
  logic        read_done;
  logic        read_valid_next;
  logic [31:0] read_value;
  logic        read_error;
  logic        read_counter;

  assign ar_take         = s_axi_arvalid & s_axi_arready;
  assign read_done       = s_axi_rvalid & s_axi_rready;
  assign read_valid_next = ar_take | (s_axi_rvalid & ~read_done);

  always_ff @(posedge axi_clk) begin
    if (axi_rst | axi_rst_next) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      s_axi_arready <= ~read_valid_next;
      s_axi_rvalid  <= read_valid_next;
    end
  end

  assign read_counter = (s_axi_araddr[11:7] == 5'b00010) && (s_axi_araddr[4:2] <= 3'd4);

  // Counters and core status are sampled straight from core registers, on a
  // path timed as one clk cycle. The unmapped kinds 5 to 7 select kind 4
  // here and are answered with SLVERR below.
  logic [2:0]  count_kind;
  logic [31:0] count_value;

  assign count_kind  = s_axi_araddr[4] ? 3'd4 : {1'b0, s_axi_araddr[3:2]};
  assign count_value = count[s_axi_araddr[6:5]][count_kind];

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (read_counter) begin
      read_value = count_value;
    end else begin
      unique case (s_axi_araddr)
        ADDR_ID: begin
          read_value = ID_VALUE;
        end
        ADDR_CONTROL: begin
          read_value[0] = lookup_enable;
        end
        ADDR_STATUS: begin
          read_value[2:0] = {lookup_enable, core_rst, busy};
        end
        ADDR_COMMAND: begin
          read_value = 32'd0;
        end
        ADDR_TARGET: begin
          read_value[18:16] = staged_table;
          read_value[10:0]  = staged_index;
        end
        ADDR_DATA0: begin
          read_value = staged_data[31:0];
        end
        ADDR_DATA0 + 10'd1: begin
          read_value = staged_data[63:32];
        end
        ADDR_DATA0 + 10'd2: begin
          read_value = staged_data[95:64];
        end
        ADDR_DATA0 + 10'd3: begin
          read_value = staged_data[127:96];
        end
        ADDR_DATA0 + 10'd4: begin
          read_value = staged_data[159:128];
        end
        ADDR_DATA5: begin
          read_value[1:0] = staged_data[161:160];
        end
        default: begin
          read_error = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_error ? SLVERR : OKAY;
    end
  end

  // checks
  // They start once a reset has been seen, because a gate-level run starts
  // from random state. The flag feeds only the checks, so synthesis drops it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge axi_clk) begin
    checks_armed <= checks_armed | axi_rst;
  end

  assert property (@(posedge axi_clk) disable iff (axi_rst | axi_rst_next || !checks_armed)
    command_accept |-> (capture_toggle == request_toggle));
  assert property (@(posedge axi_clk) disable iff (axi_rst | axi_rst_next || !checks_armed)
    s_axi_bvalid & ~s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp));
  assert property (@(posedge axi_clk) disable iff (axi_rst | axi_rst_next || !checks_armed)
    s_axi_rvalid & ~s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata));
  assert property (@(posedge axi_clk) disable iff (axi_rst | axi_rst_next || !checks_armed)
    command_wait |-> ~aw_take & ~w_take);

endmodule
