// Store queue driver

module stb_store_driver
  import stb_pkg::*;
  import stb_model_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  output logic              retire0_valid,
  input  logic              retire0_ready,
  output logic [ADDR_W-1:0] retire0_addr,
  output logic [DATA_W-1:0] retire0_data,
  output logic [MASK_W-1:0] retire0_mask,

  output logic              retire1_valid,
  input  logic              retire1_ready,
  output logic [ADDR_W-1:0] retire1_addr,
  output logic [DATA_W-1:0] retire1_data,
  output logic [MASK_W-1:0] retire1_mask,

  output logic              fence_valid,
  input  logic              fence_ready
);

  typedef struct {
    bit    fence;
    addr_t addr;
    data_t data;
    mask_t mask;
  } item_t;

  // queued stores and fences, oldest first
  item_t queue[$];

  // presentation controls
  int     pair_percent = 100;
  int     idle_percent = 0;
  bit     enable = 1'b1;

  // transfer counts
  longint store_transfers = 0;
  longint fence_transfers = 0;
  int     last_transfer_id = -1;

  function automatic void push_store(addr_t addr, data_t data, mask_t mask);
    item_t item;
    item.fence = 1'b0;
    item.addr = addr;
    item.data = data;
    item.mask = mask;
    queue.push_back(item);
  endfunction

  function automatic void push_fence();
    item_t item;
    item.fence = 1'b1;
    item.addr = '0;
    item.data = '0;
    item.mask = '0;
    queue.push_back(item);
  endfunction

  function automatic int stores_queued();
    int count;
    count = 0;
    foreach (queue[i]) if (!queue[i].fence) count++;
    return count;
  endfunction

  initial begin
    retire0_valid = 1'b0;
    retire1_valid = 1'b0;
    fence_valid = 1'b0;
    retire0_addr = '0;
    retire0_data = '0;
    retire0_mask = '0;
    retire1_addr = '0;
    retire1_data = '0;
    retire1_mask = '0;
  end

  always @(posedge clk) begin
    bit    take0;
    bit    take1;
    bit    take_fence;
    bit    in_reset;
    int    index;
    item_t item;

    // transfers at this edge
    in_reset = (rst_n !== 1'b1);
    take0 = (retire0_valid === 1'b1) && (retire0_ready === 1'b1);
    take1 = (retire1_valid === 1'b1) && (retire1_ready === 1'b1);
    take_fence = (fence_valid === 1'b1) && (fence_ready === 1'b1);

    // port order and fence order
    if (take1 && !take0) fail("retire port 1 transferred without port 0");
    if (take_fence && retire0_valid === 1'b1 && !take0) begin
      fail("fence transferred while an older store presented with it did not");
    end
    if (take_fence && retire1_valid === 1'b1 && !take1) begin
      fail("fence transferred while an older store on port 1 did not");
    end

    if (take0) begin
      item = queue.pop_front();
      last_transfer_id = note_store(item.addr, item.data, item.mask, $realtime, in_reset);
      store_transfers++;
    end
    if (take1) begin
      item = queue.pop_front();
      last_transfer_id = note_store(item.addr, item.data, item.mask, $realtime, in_reset);
      store_transfers++;
    end
    if (take_fence) begin
      if (queue.size() == 0 || !queue[0].fence) begin
        fail("fence ready taken with no fence at the head of the store queue");
      end else begin
        void'(queue.pop_front());
      end
      note_fence(in_reset);
      fence_transfers++;
    end

    // present the head of the queue
    retire0_valid <= 1'b0;
    retire1_valid <= 1'b0;
    fence_valid <= 1'b0;
    if (enable && queue.size() > 0 && $urandom_range(0, 99) >= idle_percent) begin
      index = 0;
      if (!queue[0].fence) begin
        retire0_valid <= 1'b1;
        retire0_addr <= queue[0].addr;
        retire0_data <= queue[0].data;
        retire0_mask <= queue[0].mask;
        index = 1;
        if (queue.size() > 1 && !queue[1].fence && $urandom_range(0, 99) < pair_percent) begin
          retire1_valid <= 1'b1;
          retire1_addr <= queue[1].addr;
          retire1_data <= queue[1].data;
          retire1_mask <= queue[1].mask;
          index = 2;
        end
      end
      if (queue.size() > index && queue[index].fence) begin
        fence_valid <= 1'b1;
      end
    end
  end

endmodule
