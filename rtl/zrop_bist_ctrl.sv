// Memory test controller

module zrop_bist_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic request,
  output logic ack,
  output logic waiting,
  input  logic start,
  output logic finish,
  output logic running,
  output logic done,
  output logic row_load,
  output logic [6:0] row,
  output logic pattern_load,
  output logic [1:0] pattern,
  output logic read,
  output logic write,
  output logic full_mask,
  output logic head_load,
  output logic mask_clear,
  input  logic [6:0] read_row,
  output logic [1:0] expected,
  input  logic [3:0] mismatch,
  output logic [7:0] result_fail,
  output logic [6:0] result_row,
  output logic [2:0] result_bank
);

  typedef enum logic [2:0] {
    M0,
    M1,
    M2,
    M3,
    M4,
    M5,
    MK,
    ENDING
  } element_t;

  element_t element;
  logic background;
  logic [6:0] count;
  logic phase;
  logic row_end;
  logic descending;
  logic read_op;
  logic write_op;
  logic inverse;
  logic slot_read;
  logic slot_write;
  logic [1:0] word;
  logic [1:0] issued_word;
  logic queue_clk;
  logic compare_clk;
  logic in_bank_output;
  logic in_row_register;
  logic low_in_head;
  logic high_in_head;
  logic [6:0] queued_row;
  logic [1:0] queued_word;
  logic [6:0] compare_row;
  logic any_fail;
  logic first_fail;
  logic [1:0] lowest_bank;

  // Wait for the boundary
  assign waiting = request && !ack;

  // Decode the operation of this slot
  always_comb begin
    read_op = 1'b0;
    write_op = 1'b0;
    inverse = 1'b0;
    case (element)
      // w0
      M0: begin
        write_op = 1'b1;
      end
      // r0, w1
      M1, M3: begin
        read_op = !phase;
        write_op = phase;
        inverse = phase;
      end
      // r1, w0
      M2, M4: begin
        read_op = !phase;
        write_op = phase;
        inverse = !phase;
      end
      // r0
      M5: begin
        read_op = !phase;
      end
      // inverse with every mask bit clear, r0
      MK: begin
        write_op = !phase;
        read_op = phase;
        inverse = !phase;
      end
      default: ;
    endcase
  end

  assign slot_read = running && read_op;
  assign slot_write = running && write_op;

  // Form the row and its word
  // Bit 0 of a word is the value of the even bits and bit 1 that of the odd bits.
  assign descending = element == M3 || element == M4;
  assign row = count ^ {7{descending}};
  assign word[0] = (background && row[0]) ^ inverse;
  assign word[1] = (background && !row[0]) ^ inverse;

  // Drive the bank port registers
  // The pattern is 0 outside a write so that the fill beat register needs one AND-OR cell a bit.
  assign row_load = slot_read || slot_write;
  assign pattern_load = slot_write;
  assign pattern = slot_write ? word : 2'b00;

  // Step the elements, rows and phases
  // A row of M0 takes one cycle and every other row two. ENDING counts single cycles.
  assign row_end = element == M0 || element == ENDING || phase;

  always_ff @(posedge clk) begin
    if (start) begin
      element <= M0;
      background <= 1'b0;
      count <= '0;
      phase <= 1'b0;
    end else if (running) begin
      phase <= !row_end;
      if (row_end) begin
        count <= count + 7'd1;
      end
      if (row_end && count == 7'd127) begin
        case (element)
          M5: begin
            element <= background ? MK : M0;
            background <= 1'b1;
          end
          MK: begin
            element <= ENDING;
          end
          default: begin
            element <= element_t'(element + 3'd1);
          end
        endcase
      end
    end
  end

  // End at the last compare
  // The last read reaches the banks in the second cycle of ENDING, and its upper banks are compared in the fifth.
  assign finish = running && element == ENDING && count == 7'd4;

  // Track the test and its handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        done <= 1'b0;
      end else if (finish) begin
        running <= 1'b0;
        done <= 1'b1;
      end
      if (start) begin
        ack <= 1'b1;
      end else if (!request) begin
        ack <= 1'b0;
      end
    end
  end

  // Issue the slot and follow each read to the compare
  always_ff @(posedge clk) begin
    if (rst) begin
      read <= 1'b0;
      write <= 1'b0;
      full_mask <= 1'b0;
      in_bank_output <= 1'b0;
      in_row_register <= 1'b0;
      low_in_head <= 1'b0;
      high_in_head <= 1'b0;
    end else begin
      read <= slot_read;
      write <= slot_write;
      full_mask <= slot_write && element != MK;
      in_bank_output <= read;
      in_row_register <= in_bank_output;
      low_in_head <= in_row_register;
      high_in_head <= low_in_head;
    end
  end

  // Load the L2 write data head with banks 0 to 3, then banks 4 to 7
  assign head_load = in_row_register || low_in_head;

  // Clear the S4 quad mask as MK starts
  assign mask_clear = running && element == MK && count == '0 && !phase;

  // Carry each read's row and word to its compare
  // Reads come every second cycle, and a read's compare ends five edges after it is issued, so
  // the row and word pass through two registers on the way.
  always_ff @(posedge clk) begin
    issued_word <= word;
  end

  zrop_clock_gate u_queue_gate (
    .clk(clk),
    .enable(read),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queued_row <= read_row;
    queued_word <= issued_word;
  end

  zrop_clock_gate u_compare_gate (
    .clk(clk),
    .enable(in_row_register),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_row <= queued_row;
    expected <= queued_word;
  end

  // Find the lowest failing bank of the half in the head
  assign any_fail = |result_fail;
  assign first_fail = !any_fail && (low_in_head || high_in_head) && |mismatch;

  always_comb begin
    if (mismatch[0]) begin
      lowest_bank = 2'd0;
    end else if (mismatch[1]) begin
      lowest_bank = 2'd1;
    end else if (mismatch[2]) begin
      lowest_bank = 2'd2;
    end else begin
      lowest_bank = 2'd3;
    end
  end

  // Write the result fields
  // They have no reset. They are cleared at the boundary and written no later than the edge at
  // which done rises, and the ring side copies them only after it sees done rise.
  always_ff @(posedge clk) begin
    if (start) begin
      result_fail <= '0;
      result_row <= '0;
      result_bank <= '0;
    end else begin
      if (low_in_head) begin
        result_fail[3:0] <= result_fail[3:0] | mismatch;
      end
      if (high_in_head) begin
        result_fail[7:4] <= result_fail[7:4] | mismatch;
      end
      if (first_fail) begin
        result_row <= compare_row;
        result_bank <= {high_in_head, lowest_bank};
      end
    end
  end

endmodule
