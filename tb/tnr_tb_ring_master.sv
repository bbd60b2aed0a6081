module tnr_tb_ring_master
  import tnr_pkg::*;
  import tnr_model_pkg::*;
  import tnr_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_first,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_first,
  input  logic [31:0] ring_out_data
);

  typedef struct {
    bit        valid;
    bit        first;
    bit [31:0] data;
    int        id;
  } flit_t;

  typedef struct {
    bit        lost;
    bit        first;
    bit [31:0] data;
  } result_t;

  typedef enum int {
    EXPECT_NONE,
    EXPECT_READ,
    EXPECT_WRITE,
    EXPECT_PASS
  } pending_t;

  flit_t           sent [$];
  flit_t           on_bus;
  flit_t           taken;
  result_t         results [int];
  int              next_id;

  // expected state of node 0
  register_image_t regs;
  pending_t        pending;
  bit [11:0]       pending_address;
  bit              pending_error;

  // reset tracking
  bit              armed;
  int              low_cycles;
  int              high_cycles;
  longint          ring_cycle;
  longint          lost_flits;
  longint          refused_writes;

  initial begin
    next_id = 1;
    on_bus = '{valid: 1'b0, first: 1'b0, data: 32'd0, id: 0};
    taken = on_bus;
    pending = EXPECT_NONE;
    pending_address = '0;
    pending_error = 1'b0;
    armed = 1'b0;
    low_cycles = 0;
    high_cycles = 0;
    ring_cycle = 0;
    lost_flits = 0;
    refused_writes = 0;
    foreach (regs[k]) begin
      regs[k] = 32'd0;
    end
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 32'd0;
  end

  // flits may be lost until the node forwards again
  function automatic bit loss_allowed();
    return low_cycles > 0 || high_cycles < 5;
  endfunction

  function automatic bit [31:0] expected_read(bit [11:0] address);
    if (address < 12'(IMAGE_WORDS) && writable(address)) begin
      return regs[address[4:0]];
    end
    if (address == REG_ID) begin
      return ID_VALUE;
    end
    return 32'd0;
  endfunction

  // one flit through node 0
  function automatic void check_flit(flit_t flit);
    bit [1:0]  opcode = flit.data[31:30];
    bit [7:0]  node = flit.data[27:20];
    bit [11:0] address = flit.data[11:0];
    bit [31:0] out = ring_out_data;

    if (ring_out_valid !== 1'b1) begin
      if (!loss_allowed()) begin
        fail($sformatf("ring: flit %h was not forwarded one ring cycle later", flit.data));
      end
      lost_flits++;
      results[flit.id] = '{lost: 1'b1, first: 1'b0, data: 32'd0};
      if (flit.first) begin
        pending = EXPECT_NONE;
      end
      return;
    end
    results[flit.id] = '{lost: 1'b0, first: ring_out_first, data: out};
    if (ring_out_first !== flit.first) begin
      fail($sformatf("ring: first flag of flit %h changed", flit.data));
    end

    if (flit.first) begin
      pending = EXPECT_PASS;
      if (node == 8'd0 && opcode == OP_READ) begin
        pending = EXPECT_READ;
        pending_address = address;
        if (out !== {OP_READ_RESP, !mapped(address), flit.data[28:0]}) begin
          fail($sformatf("ring: read of %h answered with header %h", address, out));
        end
      end else if (node == 8'd0 && opcode == OP_WRITE) begin
        pending = EXPECT_WRITE;
        pending_address = address;
        pending_error = out[29];
        if (out[31:30] !== OP_WRITE_ACK || out[28:0] !== flit.data[28:0]) begin
          fail($sformatf("ring: write of %h acknowledged with header %h", address, out));
        end
        if (!writable(address) && out[29] !== 1'b1) begin
          fail($sformatf("ring: write of read-only or unmapped %h not refused", address));
        end
      end else if (out !== flit.data) begin
        fail($sformatf("ring: header %h for another node left as %h", flit.data, out));
      end
    end else begin
      case (pending)
        EXPECT_READ: begin
          if (pending_address != REG_STATUS && out !== expected_read(pending_address)) begin
            fail($sformatf("ring: read of %h returned %h, expected %h", pending_address, out,
                           expected_read(pending_address)));
          end
        end
        EXPECT_WRITE: begin
          if (out !== flit.data) begin
            fail($sformatf("ring: write data %h left as %h", flit.data, out));
          end
          if (!pending_error) begin
            regs[pending_address[4:0]] = flit.data & register_mask(pending_address);
          end else begin
            refused_writes++;
          end
        end
        default: begin
          if (out !== flit.data) begin
            fail($sformatf("ring: data flit %h left as %h", flit.data, out));
          end
        end
      endcase
      pending = EXPECT_NONE;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n === 1'b0) begin
      low_cycles++;
      high_cycles = 0;
      if (low_cycles >= 4) begin
        armed = 1'b1;
        pending = EXPECT_NONE;
        foreach (regs[k]) begin
          regs[k] = 32'd0;
        end
      end
    end else begin
      low_cycles = 0;
      high_cycles++;
    end

    // outputs of the flit taken at the last edge
    if (armed) begin
      if (taken.valid) begin
        check_flit(taken);
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring: ring_out_valid is %b with no flit one cycle earlier", ring_out_valid));
      end
      if (low_cycles >= 4 && ring_out_valid !== 1'b0) begin
        fail("ring: ring_out_valid high during ring reset");
      end
    end

    taken = on_bus;
    if (sent.size() > 0) begin
      on_bus = sent.pop_front();
    end else begin
      on_bus = '{valid: 1'b0, first: 1'b0, data: 32'd0, id: 0};
    end
    ring_in_valid <= on_bus.valid;
    ring_in_first <= on_bus.first;
    ring_in_data <= on_bus.data;
  end

  function automatic int queue_flit(bit valid, bit first, bit [31:0] data);
    flit_t flit;
    flit.valid = valid;
    flit.first = first;
    flit.data = data;
    flit.id = valid ? next_id : 0;
    if (valid) begin
      next_id++;
    end
    sent.push_back(flit);
    return flit.id;
  endfunction

  task automatic wait_result(int id, output result_t result);
    while (!results.exists(id)) begin
      @(posedge ring_clk);
    end
    result = results[id];
    results.delete(id);
  endtask

  // one packet
  task automatic send_packet(input bit [31:0] header, input bit [31:0] data, input int gap,
                             output bit [31:0] reply_header, output bit [31:0] reply_data,
                             output bit lost);
    result_t first_result;
    result_t data_result;
    int header_id = queue_flit(1'b1, 1'b1, header);
    int data_id;
    for (int k = 0; k < gap; k++) begin
      void'(queue_flit(1'b0, 1'b0, 32'd0));
    end
    data_id = queue_flit(1'b1, 1'b0, data);
    wait_result(header_id, first_result);
    wait_result(data_id, data_result);
    reply_header = first_result.data;
    reply_data = data_result.data;
    lost = first_result.lost || data_result.lost;
  endtask

  // repeated when lost in a ring reset
  task automatic send_access(input bit [1:0] opcode, input bit [11:0] address, input bit [31:0] data,
                             output bit [31:0] reply_header, output bit [31:0] reply_data);
    bit lost = 1'b1;
    for (int attempt = 0; attempt < 8 && lost; attempt++) begin
      send_packet(ring_header(opcode, 8'd0, address), data, 0, reply_header, reply_data, lost);
      if (lost) begin
        repeat (4) @(posedge ring_clk);
      end
    end
    if (lost) begin
      fail($sformatf("ring: access to %h lost eight times", address));
    end
  endtask

  // repeated while refused
  task automatic send_write(input bit [11:0] address, input bit [31:0] value, input int tries);
    bit [31:0] reply_header = 32'h2000_0000;
    bit [31:0] reply_data;
    for (int attempt = 0; attempt < tries && reply_header[29]; attempt++) begin
      send_access(OP_WRITE, address, value, reply_header, reply_data);
      if (reply_header[29]) begin
        repeat (2) @(posedge ring_clk);
      end
    end
    if (reply_header[29]) begin
      fail($sformatf("ring: write of %h to %h refused %0d times", value, address, tries));
    end
  endtask

  task automatic send_stream(ring_request request);
    int ids [$];
    result_t result;
    foreach (request.values[k]) begin
      ids.push_back(queue_flit(1'b1, 1'b1, ring_header(OP_WRITE, 8'd0, request.address)));
      ids.push_back(queue_flit(1'b1, 1'b0, request.values[k]));
      for (int g = 0; g < request.gap; g++) begin
        void'(queue_flit(1'b0, 1'b0, 32'd0));
      end
    end
    foreach (ids[k]) begin
      wait_result(ids[k], result);
      request.lost |= result.lost;
      if (k % 2 == 0) begin
        request.refused.push_back(result.data[29]);
      end
    end
  endtask

  // frame-static registers that differ, then CTRL
  function automatic void configuration_writes(config_t setting, bit hold, ref bit [11:0] addresses [$],
                                               ref bit [31:0] values [$]);
    for (int k = 1; k < 19; k++) begin
      bit [11:0] address = config_register(k % 18);
      bit [31:0] value = register_value(setting, address, hold);
      if (regs[address[4:0]] != value) begin
        addresses.push_back(address);
        values.push_back(value);
      end
    end
  endfunction

  // every access runs in this one process, so that its code exists once
  ring_request requests [$];

  initial begin
    ring_request request;
    bit [11:0] addresses [$];
    bit [31:0] values [$];
    forever begin
      while (requests.size() == 0) begin
        @(posedge ring_clk);
      end
      request = requests.pop_front();
      addresses.delete();
      values.delete();
      case (request.kind)
        RING_PACKET: send_packet(request.header, request.data, request.gap, request.reply_header,
                                 request.reply_data, request.lost);
        RING_READ, RING_WRITE: send_access(request.kind == RING_READ ? OP_READ : OP_WRITE,
                                           request.address, request.data, request.reply_header,
                                           request.reply_data);
        RING_STREAM: send_stream(request);
        RING_CONFIGURE: configuration_writes(request.setting, request.hold, addresses, values);
        default: begin
          addresses.push_back(request.address);
          values.push_back(request.data);
        end
      endcase
      foreach (addresses[k]) begin
        send_write(addresses[k], values[k], request.tries);
      end
      request.done = 1'b1;
    end
  end

  task automatic submit(ring_request request);
    requests.push_back(request);
    while (!request.done) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic packet(input bit [31:0] header, input bit [31:0] data, input int gap,
                        output bit [31:0] reply_header, output bit [31:0] reply_data,
                        output bit lost);
    ring_request request = new(RING_PACKET);
    request.header = header;
    request.data = data;
    request.gap = gap;
    submit(request);
    reply_header = request.reply_header;
    reply_data = request.reply_data;
    lost = request.lost;
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] value, output bit error);
    ring_request request = new(RING_READ);
    request.address = address;
    submit(request);
    value = request.reply_data;
    error = request.reply_header[29];
  endtask

  task automatic write(input bit [11:0] address, input bit [31:0] value, output bit refused);
    ring_request request = new(RING_WRITE);
    request.address = address;
    request.data = value;
    submit(request);
    refused = request.reply_header[29];
  endtask

  task automatic write_retry(input bit [11:0] address, input bit [31:0] value, input int tries = 64);
    ring_request request = new(RING_WRITE_RETRY);
    request.address = address;
    request.data = value;
    request.tries = tries;
    submit(request);
  endtask

  // write packets in a row
  task automatic write_stream(input bit [11:0] address, input bit [31:0] values [$], input int gap,
                              output bit refused [$], output bit lost);
    ring_request request = new(RING_STREAM);
    request.address = address;
    request.values = values;
    request.gap = gap;
    submit(request);
    refused = request.refused;
    lost = request.lost;
  endtask

  task automatic configure(config_t setting, bit hold);
    ring_request request = new(RING_CONFIGURE);
    request.setting = setting;
    request.hold = hold;
    submit(request);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

endmodule
