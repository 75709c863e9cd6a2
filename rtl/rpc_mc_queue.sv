// Multicast request queue of one port

module rpc_mc_queue #(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  // request from the partition
  input  logic       mc_valid,
  input  logic [9:0] mc_bin,
  output logic       mc_stall,

  // oldest request and its service
  output logic       head_valid,
  output logic [9:0] head_bin,
  input  logic       served
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    input_valid;
  logic [9:0]              input_bin;
  logic [9:0]              entry_bin [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    empty;
  logic                    push;
  logic                    pop;
  logic [COUNT_BITS:0]     committed;

  // register the request at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= mc_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_bin <= mc_bin;
  end

  // present the oldest request, bypassing an empty queue
  assign empty = count == '0;
  assign head_valid = input_valid | !empty;
  assign head_bin = empty ? input_bin : entry_bin[read_pointer];

  assign push = input_valid & !(empty & served);
  assign pop = !empty & served;

  // write the tail slot on every request
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (input_valid && write_pointer == POINTER_BITS'(i)) begin
        entry_bin[i] <= input_bin;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // Hold the port back while fewer than two slots are free. Up to two more
  // requests can still arrive after the stall is raised, because the
  // partition registers mc_stall and then its own desc_ready.
  assign committed = (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(input_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_stall <= 1'b0;
    end else begin
      mc_stall <= committed > (COUNT_BITS + 1)'(DEPTH - 2);
    end
  end

endmodule
