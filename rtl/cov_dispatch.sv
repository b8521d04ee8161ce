// Dispatcher. Each pair reads its SRAM of the draining set into a four-entry
// prefetch buffer and sends the head entry to lane 2k + tx[1] when that lane has a
// credit. A read is only issued while the buffer has room for it, counting reads
// still in flight. After a set with a batch end has been read and sent, the end
// marker goes to all eight lanes at once, and nothing more leaves until the drain
// reports that the banks are free.
module cov_dispatch (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // draining set
  input  logic [3:0] read_pending,
  input  logic drain_end,
  input  logic marker_sent,
  input  logic [13:0] drain_region,
  input  logic [3:0] read_valid,
  input  logic [3:0][117:0] read_data,
  output logic [3:0] read_issue,
  output logic marker_send,

  // lanes
  output logic [7:0] lane_valid,
  output logic [7:0] lane_batch_end,
  output logic [7:0][95:0] lane_tri,
  output logic [7:0][15:0] lane_index,
  output logic [7:0][2:0] lane_slot,
  output logic [7:0][9:0] lane_tile_x,
  output logic [7:0][9:0] lane_tile_y,
  input  logic [7:0] credit_return,
  input  logic drain_done
);

  localparam int ENTRY_BITS = 118;
  localparam int DEPTH = 4;
  localparam int CREDIT_BITS = $clog2(cov_pkg::MERGE_DEPTH + 1);

  // credits
  logic [7:0][CREDIT_BITS-1:0] credit;
  logic [7:0] credit_ok;
  logic [7:0] spend;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      credit_ok[l] = (credit[l] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        credit[l] <= CREDIT_BITS'(cov_pkg::MERGE_DEPTH);
      end
    end
    else begin
      for (int l = 0; l < 8; l++) begin
        credit[l] <= credit[l] - CREDIT_BITS'(spend[l]) + CREDIT_BITS'(credit_return[l]);
      end
    end
  end

  // prefetch buffers
  logic [3:0][$clog2(DEPTH+1)-1:0] slots;
  logic [3:0][$clog2(DEPTH+1)-1:0] stored;
  logic [3:0][$clog2(DEPTH)-1:0] write_pointer;
  logic [3:0][$clog2(DEPTH)-1:0] read_pointer;
  logic [3:0][DEPTH-1:0][ENTRY_BITS-1:0] buffer;
  logic [3:0][ENTRY_BITS-1:0] head;
  logic [3:0] head_lane;
  logic [3:0] send;
  logic waiting;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      cov_data_reg #(.WIDTH(ENTRY_BITS)) u_entry (
        .clk(clk),
        .scan_en(scan_en),
        .enable(read_valid[k] && (write_pointer[k] == e)),
        .d(read_data[k]),
        .q(buffer[k][e])
      );
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head[k] = buffer[k][read_pointer[k]];
      head_lane[k] = head[k][113];
      send[k] = (stored[k] != '0) && credit_ok[2*k + head_lane[k]] && !waiting;
      read_issue[k] = read_pending[k] && ((slots[k] != 3'(DEPTH)) || send[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots <= '0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end
    else begin
      for (int k = 0; k < 4; k++) begin
        slots[k] <= slots[k] + read_issue[k] - send[k];
        stored[k] <= stored[k] + read_valid[k] - send[k];
        write_pointer[k] <= write_pointer[k] + read_valid[k];
        read_pointer[k] <= read_pointer[k] + send[k];
      end
    end
  end

  // batch end marker
  always_comb begin
    marker_send = drain_end && !marker_sent && !waiting && (read_pending == 4'd0) && (credit_ok == 8'hff);
    for (int k = 0; k < 4; k++) begin
      if (slots[k] != '0) begin
        marker_send = 1'b0;
      end
    end
    for (int l = 0; l < 8; l++) begin
      spend[l] = marker_send || (send[l / 2] && (head_lane[l / 2] == l[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end
    else if (marker_send) begin
      waiting <= 1'b1;
    end
    else if (drain_done) begin
      waiting <= 1'b0;
    end
  end

  // lane ports; both lanes of a pair share the data registers
  logic [3:0][134:0] outgoing;
  logic [3:0][134:0] lane_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] tx;
      logic [2:0] ty;
      tx = head[k][114:112];
      ty = head[k][117:115];
      outgoing[k] = {drain_region[13:7], ty, drain_region[6:0], tx, ty[2], ty[1], tx[2], head[k][111:0]};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_data
    cov_data_reg #(.WIDTH(135)) u_data (
      .clk(clk),
      .scan_en(scan_en),
      .enable(send[k]),
      .d(outgoing[k]),
      .q(lane_data[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 8'd0;
      lane_batch_end <= 8'd0;
    end
    else begin
      for (int l = 0; l < 8; l++) begin
        lane_valid[l] <= send[l / 2] && (head_lane[l / 2] == l[0]);
        lane_batch_end[l] <= marker_send;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_tri[l] = lane_data[l / 2][95:0];
      lane_index[l] = lane_data[l / 2][111:96];
      lane_slot[l] = lane_data[l / 2][114:112];
      lane_tile_x[l] = lane_data[l / 2][124:115];
      lane_tile_y[l] = lane_data[l / 2][134:125];
    end
  end

endmodule
