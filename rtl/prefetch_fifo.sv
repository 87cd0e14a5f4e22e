// Prefetch FIFO

module prefetch_fifo
  import hit_concentrator_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,
  input  logic            write_valid,
  input  prefetch_entry_t write_entry,
  input  logic            pop,
  output logic            head_valid,
  output prefetch_entry_t head,
  output logic            second_valid,
  output prefetch_entry_t second,
  output logic            arrival_valid,
  output prefetch_entry_t arrival,
  output logic            complete,
  output logic            credit
);

  // Credit loop, in core clock edges after the merge pops an entry at edge p:
  //   p      pop at the merge, credit flop here
  //   p + 1  credit flop at the readout
  //   p + 2  read address register
  //   p + 3  SRAM input register, read data after the falling edge
  //   p + 4  capture flops at dout1
  //   p + 5  bin sort register
  //   p + 6  transport register
  //   p + 7  FIFO write, the new entry is a head candidate
  //   p + 8  earliest pop of the new entry
  // A link that wins every cycle pops 8 entries before the first new one can be popped, so the loop needs 8 entries.
  // One more covers the cycle that a two-hit bin may wait for its second credit: PREFETCH_DEPTH = 9.
  // Entries shift towards the head, so the head and the next entry are flops for the merge comparisons.
  prefetch_entry_t [PREFETCH_DEPTH-1:0] entry;
  logic [PREFETCH_DEPTH-1:0]            occupied;
  logic [PREFETCH_DEPTH-1:0]            tail;
  logic [PREFETCH_DEPTH-1:0]            free_first;
  logic [PREFETCH_DEPTH-1:0]            load;
  logic [PREFETCH_DEPTH-1:0]            holds_last;

  // Find the write position
  always_comb begin
    for (int index = 0; index < PREFETCH_DEPTH; index++) begin
      if (index == PREFETCH_DEPTH - 1) begin
        tail[index] = occupied[index];
      end else begin
        tail[index] = occupied[index] && !occupied[index + 1];
      end
      if (index == 0) begin
        free_first[index] = !occupied[index];
      end else begin
        free_first[index] = !occupied[index] && occupied[index - 1];
      end
      load[index] = write_valid && (pop ? tail[index] : free_first[index]);
      holds_last[index] = occupied[index] && entry[index].last;
    end
  end

  // Shift on pop, write behind the last entry
  always_ff @(posedge clock) begin
    for (int index = 0; index < PREFETCH_DEPTH; index++) begin
      if (load[index]) begin
        entry[index] <= write_entry;
      end else if (pop && index < PREFETCH_DEPTH - 1) begin
        entry[index] <= entry[index + 1];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      occupied <= '0;
    end else if (pop && !write_valid) begin
      occupied <= occupied >> 1;
    end else if (write_valid && !pop) begin
      occupied <= {occupied[PREFETCH_DEPTH-2:0], 1'b1};
    end
  end

  // Return a credit for every pop
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // Head, next entry and status
  assign head_valid = occupied[0];
  assign head = entry[0];
  assign second_valid = occupied[1];
  assign second = entry[1];
  assign arrival_valid = write_valid;
  assign arrival = write_entry;
  assign complete = |holds_last;

  // Credits keep the FIFO from overflowing
  assert property (@(posedge clock) disable iff (!reset_n)
    write_valid && occupied[PREFETCH_DEPTH-1] |-> pop);

  assert property (@(posedge clock) disable iff (!reset_n)
    pop |-> head_valid);

endmodule
