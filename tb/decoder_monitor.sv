// ============================================================================
// decoder_monitor.sv  --  decoder port sink and protocol checks
// ============================================================================

`timescale 1ns/1ps

module decoder_monitor
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic [47:0] data,
  input  logic        valid,
  output logic        ready,
  input  logic        sof,
  input  logic        last,
  input  logic        line_ready,
  input  logic        lost
);

  import dsirx_model_pkg::*;

  bit           ready_now     = 1'b0;
  bit           hold          = 1'b0;
  logic [47:0]  hold_data     = '0;
  logic         hold_last     = 1'b0;
  longint       last_transfer = -1;
  bit           late_flagged  = 1'b0;
  observed_line open_lines[$];

  initial ready = 1'b0;

  function automatic string name();
    return $sformatf("decoder %0d", INDEX);
  endfunction

  // Outputs are sampled at the falling edge, after the rising edge that set them.
  always @(negedge clk) begin
    bit transfer;

    // ready for the next rising edge
    ready_now = ready_percent[INDEX] >= 100 ? 1'b1 :
                ready_percent[INDEX] <= 0   ? 1'b0 :
                $urandom_range(99, 0) < ready_percent[INDEX];
    ready     = ready_now;

    if (!judging) begin
      hold = 1'b0;
      open_lines.delete();
    end else if (core_held) begin
      if (valid !== 1'b0 || line_ready !== 1'b0)
        bench_error($sformatf("%s: valid or line_ready high in reset", name()));
      hold = 1'b0;
      open_lines.delete();
    end else begin

      // known levels
      if ($isunknown({valid, line_ready}))
        bench_error($sformatf("%s: valid or line_ready unknown", name()));
      if (stopped[INDEX] && {data, valid, sof, last, line_ready, lost} !== '0)
        bench_error($sformatf("%s: outputs of a stopped bank not low (data %h valid %b sof %b last %b line_ready %b lost %b)",
                              name(), data, valid, sof, last, line_ready, lost));
      if (silent[INDEX] && (valid || line_ready))
        bench_error($sformatf("%s: activity while it must be silent (valid %b line_ready %b data %h)",
                              name(), valid, line_ready, data));

      // lines cut by a BIST start
      while (open_lines.size() > 0) begin
        if (!open_lines[0].closed) break;
        void'(open_lines.pop_front());
        hold = 1'b0;
      end

      // a waiting word holds
      if (hold && !grace && (valid !== 1'b1 || data !== hold_data || last !== hold_last))
        bench_error($sformatf("%s: word changed or dropped before its transfer", name()));

      // line announcements
      if (line_ready === 1'b1) begin
        observed_line line;
        line = new(sof === 1'b1, lost === 1'b1, core_cycle);
        observed[INDEX].push_back(line);
        if (!line.lost) open_lines.push_back(line);
        // A fifth line may wait behind the last words of a started line,
        // because the bank frees a slot once those words reach its output
        // registers.
        if (open_lines.size() > 5 || (open_lines.size() == 5 && open_lines[0].first_cycle < 0))
          bench_error($sformatf("%s: more than four released lines wait", name()));
      end

      // first word in time
      if (open_lines.size() > 0 && !grace) begin
        longint start;
        start = open_lines[0].release_cycle;
        if (last_transfer + 1 > start) start = last_transfer + 1;
        if (open_lines[0].valid_cycle < 0 && valid === 1'b1) begin
          open_lines[0].valid_cycle = core_cycle;
          if (core_cycle - start > first_word_worst) first_word_worst = core_cycle - start;
        end
        if (open_lines[0].valid_cycle < 0 && core_cycle - start >= FIRST_WORD_LIMIT && !late_flagged) begin
          bench_error($sformatf("%s: first word of a line later than %0d cycles", name(), FIRST_WORD_LIMIT));
          late_flagged = 1'b1;
        end
      end

      // transfer at the next rising edge
      transfer = valid === 1'b1 && ready_now;
      if (valid === 1'b1 && open_lines.size() == 0 && !grace)
        bench_error($sformatf("%s: valid with no released line", name()));
      if (transfer && open_lines.size() > 0) begin
        observed_line line;
        line = open_lines[0];
        if (line.first_cycle < 0) line.first_cycle = core_cycle;
        line.words.push_back(data);
        if (last === 1'b1) begin
          line.last_cycle = core_cycle;
          line.closed     = 1'b1;
          last_transfer   = core_cycle;
          late_flagged    = 1'b0;
          void'(open_lines.pop_front());
        end else if (line.words.size() >= 160) begin
          bench_error($sformatf("%s: line longer than 160 words", name()));
          line.closed = 1'b1;
          void'(open_lines.pop_front());
        end
      end
      if (!ready_now && open_lines.size() > 0) begin
        if (open_lines[0].first_cycle >= 0) open_lines[0].ready_steady = 1'b0;
      end

      hold      = valid === 1'b1 && !ready_now;
      hold_data = data;
      hold_last = last;
    end
  end

endmodule
