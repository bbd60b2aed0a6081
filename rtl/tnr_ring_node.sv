module tnr_ring_node
  import tnr_pkg::*;
#(
  parameter int RING_NODE = 0
) (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,

  output cfg_t        cfg,
  output logic        hold,
  input  logic        freeze,
  input  status_t     status
);

  localparam logic [31:0] ID_VALUE = 32'h5452_0002;

  function automatic logic is_writable(logic [11:0] addr);
    return addr <= REG_CELL_RCP_Y || (addr >= REG_BLEND0 && addr <= REG_BLEND0 + 12'd7);
  endfunction

  function automatic logic is_mapped(logic [11:0] addr);
    return is_writable(addr) || addr == REG_STATUS || addr == REG_ID;
  endfunction

  // header decode
  logic [1:0]  in_opcode;
  logic [11:0] in_addr;
  logic        in_local;
  logic        in_read;
  logic        in_write;
  logic        write_refused;

  assign in_opcode = ring_in_data[31:30];
  assign in_addr = ring_in_data[11:0];
  assign in_local = ring_in_data[27:20] == 8'(RING_NODE);
  assign in_read = in_local && in_opcode == OP_READ;
  assign in_write = in_local && in_opcode == OP_WRITE;
  assign write_refused = freeze || !is_writable(in_addr);

  // register file
  cfg_t        regs;
  logic        ctrl_hold;
  logic        read_open;
  logic        write_open;
  logic [11:0] open_addr;
  logic        write_land;
  logic        write_open_next;
  logic        ctrl_hold_next;

  assign write_land = ring_in_valid && !ring_in_first && write_open;
  assign write_open_next = ring_in_valid ? ring_in_first && in_write && !write_refused : write_open;
  assign ctrl_hold_next = write_land && open_addr == REG_CTRL ? ring_in_data[1] : ctrl_hold;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      regs <= '0;
      ctrl_hold <= 1'b0;
      read_open <= 1'b0;
      write_open <= 1'b0;
    end else begin
      ctrl_hold <= ctrl_hold_next;
      write_open <= write_open_next;
      if (ring_in_valid) begin
        read_open <= ring_in_first && in_read;
      end
      if (write_land) begin
        case (open_addr)
          REG_CTRL: regs.enable <= ring_in_data[0];
          REG_FRAME_SIZE: begin
            regs.width <= ring_in_data[12:0];
            regs.height <= ring_in_data[28:16];
          end
          REG_CELL_RCP_X: regs.rcp_cw <= ring_in_data[RCP_CW_W-1:0];
          REG_CELL_RCP_Y: regs.rcp_ch <= ring_in_data[RCP_CH_W-1:0];
          REG_CELL_SIZE: begin
            regs.cell_w <= ring_in_data[15:0];
            regs.cell_h <= ring_in_data[31:16];
          end
          REG_BASE_Y: regs.base_y <= ring_in_data;
          REG_BASE_CB: regs.base_cb <= ring_in_data;
          REG_BASE_CR: regs.base_cr <= ring_in_data;
          REG_STRIDE: begin
            regs.stride_y <= ring_in_data[15:0];
            regs.stride_c <= ring_in_data[31:16];
          end
          REG_SOLVER: begin
            regs.sweeps <= ring_in_data[4:0];
            regs.rigidity <= ring_in_data[31:16];
          end
          default: begin
            // each word has a constant offset, because a variable one can reach the
            // netlist as a shift by a negative amount, which Verilator gets wrong
            for (int word = 0; word < 8; word++) begin
              if (open_addr[2:0] == 3'(word)) begin
                regs.blend[32 * word +: 32] <= ring_in_data;
              end
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_first) begin
      open_addr <= in_addr;
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (open_addr)
      REG_CTRL: read_data[1:0] = {ctrl_hold, regs.enable};
      REG_FRAME_SIZE: begin
        read_data[12:0] = regs.width;
        read_data[28:16] = regs.height;
      end
      REG_CELL_RCP_X: read_data[RCP_CW_W-1:0] = regs.rcp_cw;
      REG_CELL_RCP_Y: read_data[RCP_CH_W-1:0] = regs.rcp_ch;
      REG_CELL_SIZE: read_data = {regs.cell_h, regs.cell_w};
      REG_BASE_Y: read_data = regs.base_y;
      REG_BASE_CB: read_data = regs.base_cb;
      REG_BASE_CR: read_data = regs.base_cr;
      REG_STRIDE: read_data = {regs.stride_c, regs.stride_y};
      REG_SOLVER: begin
        read_data[4:0] = regs.sweeps;
        read_data[31:16] = regs.rigidity;
      end
      REG_STATUS: begin
        read_data[0] = status.busy;
        read_data[1] = status.axi_error;
        read_data[2] = status.feature_overflow;
        read_data[15:8] = status.dropped;
        read_data[27:16] = status.frame_count;
      end
      REG_ID: read_data = ID_VALUE;
      default: begin
        if (open_addr >= REG_BLEND0 && open_addr <= REG_BLEND0 + 12'd7) begin
          read_data = regs.blend[32 * open_addr[2:0] +: 32];
        end
      end
    endcase
  end

  // forwarding stage
  logic [31:0] out_data;

  always_comb begin
    out_data = ring_in_data;
    if (ring_in_first) begin
      if (in_read) begin
        out_data[31:30] = OP_READ_RESP;
        out_data[29] = !is_mapped(in_addr);
      end else if (in_write) begin
        out_data[31:30] = OP_WRITE_ACK;
        out_data[29] = write_refused;
      end
    end else if (read_open) begin
      out_data = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_first <= ring_in_first;
    ring_out_data <= out_data;
  end

  // hold looks at the state after this edge, so the freeze can start with
  // the data flit of the last accepted write and the next header is refused.
  // a back-to-back write stream would otherwise keep the freeze off forever
  assign hold = ctrl_hold_next || write_open_next;
  assign cfg = regs;

endmodule
