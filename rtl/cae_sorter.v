// Candidate sorter: one sorted list per link, two insertions per cycle.
module cae_sorter #(
  parameter CANDIDATE_DEPTH = 8
) (
  input                             clk,
  input                             rst_n,
  input  [11:0]                     cand_valid,
  input  [143:0]                    cand_key,
  input  [119:0]                    cand_station,
  input  [23:0]                     cand_ac,
  input  [2:0]                      sweep_start,
  input  [2:0]                      sweep_done,
  output [2:0]                      list_valid,
  output [3*CANDIDATE_DEPTH*24-1:0] list_entries,
  output [14:0]                     list_count
);

  localparam       DEPTH      = CANDIDATE_DEPTH;
  localparam [5:0] DEPTH_SIZE = DEPTH[5:0];

  // Entries are {ac, station, key}. A challenger goes first on a larger key,
  // or on a lower station number when the keys are equal.
  function beats;
    input [21:0] challenger;
    input [21:0] holder;
    begin
      beats = {challenger[11:0], ~challenger[21:12]} > {holder[11:0], ~holder[21:12]};
    end
  endfunction

  genvar link;
  genvar index;
  generate
    for (link = 0; link < 3; link = link + 1) begin : g_link

      // INPUT REGISTERS
      reg  [3:0]  in_valid;
      reg  [95:0] in_word;

      always @(posedge clk) begin
        if (!rst_n)
          in_valid <= 4'd0;
        else
          in_valid <= cand_valid[4*link +: 4];
      end

      for (index = 0; index < 4; index = index + 1) begin : g_in
        always @(posedge clk) begin
          if (cand_valid[4*link+index])
            in_word[24*index +: 24] <= {cand_ac[2*(4*link+index) +: 2],
                                        cand_station[10*(4*link+index) +: 10],
                                        cand_key[12*(4*link+index) +: 12]};
        end
      end

      // PAIR ORDERING
      // Lanes 0 and 1 are ordered in the cycle after arrival and lanes 2 and 3
      // in the next one, which is free because the lanes deliver every
      // second cycle.
      reg  [1:0]  later_valid;
      reg  [47:0] later_word;
      reg  [1:0]  pair_valid;
      reg  [47:0] pair_word;     // {second, first}

      wire        use_later = |later_valid;
      wire [1:0]  source_valid = use_later ? later_valid : in_valid[1:0];
      wire [23:0] source_a = use_later ? later_word[23:0] : in_word[23:0];
      wire [23:0] source_b = use_later ? later_word[47:24] : in_word[47:24];
      wire        b_first = source_valid[1] & (~source_valid[0] | beats(source_b[21:0], source_a[21:0]));

      always @(posedge clk) begin
        if (!rst_n) begin
          later_valid <= 2'd0;
          pair_valid <= 2'd0;
        end else begin
          later_valid <= use_later ? 2'd0 : in_valid[3:2];
          pair_valid <= {&source_valid, |source_valid};
        end
      end

      always @(posedge clk) begin
        if (~use_later)
          later_word <= in_word[95:48];
        pair_word[23:0] <= b_first ? source_b : source_a;
        pair_word[47:24] <= b_first ? source_a : source_b;
      end

      // INSERTION
      reg  [DEPTH*24-1:0] entry;
      reg  [DEPTH-1:0]    entry_valid;
      reg  [4:0]          count;
      wire [23:0]         first = pair_word[23:0];
      wire [23:0]         second = pair_word[47:24];
      wire [DEPTH-1:0]    first_before;
      wire [DEPTH-2:0]    second_before;

      for (index = 0; index < DEPTH; index = index + 1) begin : g_compare
        wire [21:0] held = entry[24*index +: 22];
        assign first_before[index] = pair_valid[0] & (~entry_valid[index] | beats(first[21:0], held));
        if (index < DEPTH - 1) begin : g_second
          assign second_before[index] = pair_valid[1] & (~entry_valid[index] | beats(second[21:0], held));
        end
      end

      // Both new candidates are placed in one cycle, so an entry below both
      // takes the one two places above it.
      for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
        wire        first_above;
        wire        second_above;
        wire        second_two_above;
        wire [23:0] above;
        wire [23:0] two_above;
        wire        above_valid;
        wire        two_above_valid;

        if (index == 0) begin : g_top
          assign first_above = 1'b0;
          assign second_above = 1'b0;
          assign second_two_above = 1'b0;
          assign above = 24'd0;
          assign two_above = 24'd0;
          assign above_valid = 1'b0;
          assign two_above_valid = 1'b0;
        end else if (index == 1) begin : g_second
          assign first_above = first_before[0];
          assign second_above = second_before[0];
          assign second_two_above = 1'b0;
          assign above = entry[23:0];
          assign two_above = 24'd0;
          assign above_valid = entry_valid[0];
          assign two_above_valid = 1'b0;
        end else begin : g_lower
          assign first_above = first_before[index-1];
          assign second_above = second_before[index-1];
          assign second_two_above = second_before[index-2];
          assign above = entry[24*(index-1) +: 24];
          assign two_above = entry[24*(index-2) +: 24];
          assign above_valid = entry_valid[index-1];
          assign two_above_valid = entry_valid[index-2];
        end

        always @(posedge clk) begin
          if (!rst_n) begin
            entry_valid[index] <= 1'b0;
          end else if (sweep_start[link]) begin
            entry_valid[index] <= 1'b0;
          end else if (first_before[index]) begin
            if (~first_above)
              entry_valid[index] <= 1'b1;
            else if (~second_above)
              entry_valid[index] <= above_valid;
            else if (~second_two_above)
              entry_valid[index] <= 1'b1;
            else
              entry_valid[index] <= two_above_valid;
          end
        end

        always @(posedge clk) begin
          if (first_before[index]) begin
            if (~first_above)
              entry[24*index +: 24] <= first;
            else if (~second_above)
              entry[24*index +: 24] <= above;
            else if (~second_two_above)
              entry[24*index +: 24] <= second;
            else
              entry[24*index +: 24] <= two_above;
          end
        end
      end

      wire [5:0] count_sum = {1'b0, count} + {5'd0, pair_valid[0]} + {5'd0, pair_valid[1]};

      always @(posedge clk) begin
        if (!rst_n)
          count <= 5'd0;
        else if (sweep_start[link])
          count <= 5'd0;
        else if (count_sum > DEPTH_SIZE)
          count <= DEPTH_SIZE[4:0];
        else
          count <= count_sum[4:0];
      end

      // HAND-OFF
      // The last candidates are still in the input registers while sweep_done
      // is asserted, and the list holds them three cycles later.
      reg  [2:0] done_delay;

      always @(posedge clk) begin
        if (!rst_n)
          done_delay <= 3'd0;
        else
          done_delay <= {done_delay[1:0], sweep_done[link]};
      end

      assign list_valid[link] = done_delay[2];
      assign list_entries[link*DEPTH*24 +: DEPTH*24] = entry;
      assign list_count[5*link +: 5] = count;
    end
  endgenerate

endmodule
