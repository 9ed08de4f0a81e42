module kolda_miss_queue #(
  parameter int MISS_LINES = 16
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         push,
  input  logic [4:0]                   push_entry,
  input  logic [MISS_LINES-1:0][32:0]  entry_line,
  output logic                         miss_valid,
  input  logic                         miss_ready,
  output logic [32:0]                  miss_addr,
  output logic [4:0]                   miss_id,
  output logic                         taken,
  output logic [4:0]                   taken_entry,
  output logic                         empty
);

  localparam int DEPTH = MISS_LINES;
  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][4:0] queue;
  logic [POINTER-1:0]    head;
  logic [POINTER-1:0]    tail;
  logic [POINTER:0]      count;
  logic                  pop;
  logic [POINTER:0]      count_kept;
  logic [POINTER:0]      count_next;
  logic                  valid_next;
  logic [4:0]            head_entry;
  logic [32:0]           head_line;

  assign taken = miss_valid & miss_ready;
  assign taken_entry = miss_id;
  assign pop = (count != '0) & (~miss_valid | miss_ready);
  assign head_entry = queue[head];
  assign count_kept = count - (POINTER + 1)'(pop);
  assign count_next = push ? count_kept + 1'b1 : count_kept;
  assign valid_next = pop | (miss_valid & ~miss_ready);

  always_comb begin
    head_line = 33'd0;
    for (int entry = 0; entry < MISS_LINES; entry++)
      head_line = head_line | ({33{head_entry == 5'(entry)}} & entry_line[entry]);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      miss_valid <= 1'b0;
      empty <= 1'b1;
    end else begin
      if (push)
        tail <= (tail == POINTER'(DEPTH - 1)) ? '0 : tail + 1'b1;
      if (pop)
        head <= (head == POINTER'(DEPTH - 1)) ? '0 : head + 1'b1;
      count <= count_next;
      miss_valid <= valid_next;
      empty <= ~push & (count_kept == '0) & ~valid_next;
    end
  end

  // The slot at the tail is written in every cycle that the queue is not
  // full and is counted only on a push, so the write does not wait for the
  // tag compare.
  always_ff @(posedge clk) begin
    if (count != (POINTER + 1)'(DEPTH))
      queue[tail] <= push_entry;
  end

  // the output register holds its request until it is taken
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      miss_addr <= 33'd0;
      miss_id <= 5'd0;
    end else if (pop) begin
      miss_addr <= head_line;
      miss_id <= head_entry;
    end
  end

endmodule
