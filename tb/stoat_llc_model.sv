// LLC slice model

`timescale 1ns/1ps

module stoat_llc_model (
  input  logic         clk,
  input  logic         rst_n,
  input  int           lane,
  input  longint       cycle,

  // Run settings; hold_tags keeps the returns of the marked tags back
  input  int           command_depth,
  input  int           command_delay_max,
  input  int           latency_min,
  input  int           latency_max,
  input  int           withhold_percent,
  input  logic         withhold_all,
  input  int           return_depth,
  input  logic [63:0]  hold_tags,

  // Requests from the block
  input  logic         llcq_valid,
  input  logic [127:0] llcq_flit,
  output logic         llcq_credit,

  // Returns to the block
  output logic         llcr_valid,
  output logic [5:0]   llcr_tag,
  output logic [127:0] llcr_flit,
  input  logic         llcr_credit,

  // Commands and returns still held
  output int           held
);

  import stoat_pkg::*;
  import stoat_model::*;

  typedef struct packed {
    longint       ready;
    logic [127:0] flit;
  } command_t;

  typedef struct packed {
    longint       ready;
    logic [5:0]   tag;
    logic [127:0] data;
  } return_t;

  command_t    commands [$];
  return_t     returns [$];
  int          free_places;
  int          credits_out;
  int          return_credits;
  bit          armed;
  logic [39:0] tag_address [64];
  bit          tag_busy [64];
  longint      now;
  longint      last_command_ready;
  longint      last_return_ready;

  function automatic int pick_latency();
    if (latency_max <= latency_min)
      return latency_min;
    return latency_min + $urandom_range(latency_max - latency_min);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // Drop the link state with the block
      commands.delete();
      returns.delete();
      free_places = command_depth;
      credits_out = 0;
      return_credits = 0;
      armed = 0;
      for (int t = 0; t < 64; t++)
        tag_busy[t] = 0;
      now = 0;
      last_command_ready = 0;
      last_return_ready = 0;
      llcq_credit <= 1'b0;
      llcr_valid <= 1'b0;
      llcr_tag <= '0;
      llcr_flit <= '0;
      held <= 0;
    end else begin
      now++;

      // Count the block's return credits
      if (llcr_credit) begin
        armed = 1;
        return_credits++;
        if (return_credits > MAX_LINK_CREDITS)
          report_error(cycle, $sformatf("llcr%0d credits above %0d", lane, MAX_LINK_CREDITS));
      end

      // Take a command
      if (llcq_valid) begin
        command_t command;
        if (credits_out == 0)
          report_error(cycle, $sformatf("llcq%0d command without a credit", lane));
        else
          credits_out--;
        command.ready = now;
        if (command_delay_max > 0)
          command.ready += $urandom_range(command_delay_max);
        if (command.ready < last_command_ready)
          command.ready = last_command_ready;
        last_command_ready = command.ready;
        command.flit = llcq_flit;
        commands.push_back(command);
      end

      // Serve the oldest command, its write-back before its read
      if (commands.size() > 0 && commands[0].ready <= now &&
          (!commands[0].flit[LQ_RD_VALID] || returns.size() < return_depth)) begin
        logic [127:0] flit;
        logic [5:0]   tag;
        flit = commands[0].flit;
        void'(commands.pop_front());
        free_places++;
        if (flit[LQ_WB_VALID]) begin
          tag = flit[LQ_WB_TAG_LO +: 6];
          if (!tag_busy[tag]) begin
            report_error(cycle, $sformatf("llcq%0d write-back with tag %0d and no read", lane, tag));
          end else begin
            llc_store[lane].write({tag_address[tag], flit[LQ_WB_WORD]}, flit[LQ_WB_DATA_LO +: 64]);
            if (flit[LQ_WB_LAST])
              tag_busy[tag] = 0;
          end
        end
        if (flit[LQ_RD_VALID]) begin
          return_t entry;
          tag = flit[LQ_RD_TAG_LO +: 6];
          if (tag_busy[tag])
            report_error(cycle, $sformatf("llcq%0d read with tag %0d still open", lane, tag));
          tag_busy[tag] = 1;
          tag_address[tag] = flit[LQ_RD_ADDR_LO +: 40];
          entry.tag = tag;
          entry.data = {llc_store[lane].read({tag_address[tag], 1'b1}),
                        llc_store[lane].read({tag_address[tag], 1'b0})};
          entry.ready = now + pick_latency();
          if (entry.ready < last_return_ready)
            entry.ready = last_return_ready;
          last_return_ready = entry.ready;
          returns.push_back(entry);
        end
      end

      // Return the oldest read whose tag is not held, against a credit. The LLC may
      // answer reads in any order (Stoat-AMO interface, LLC flits), so a held tag
      // lets the younger reads pass it; with no tag held the order is the command order.
      llcr_valid <= 1'b0;
      if (return_credits > 0) begin
        int pick;
        pick = -1;
        foreach (returns[i]) begin
          if (pick < 0 && returns[i].ready <= now && !hold_tags[returns[i].tag])
            pick = i;
          if (returns[i].ready > now)
            break;
        end
        if (pick >= 0) begin
          return_t entry;
          entry = returns[pick];
          returns.delete(pick);
          return_credits--;
          llcr_valid <= 1'b1;
          llcr_tag <= entry.tag;
          llcr_flit <= entry.data;
        end
      end

      // Offer a command credit for each free place, once the block has issued its first return credit
      llcq_credit <= 1'b0;
      if (armed && free_places > 0 && !withhold_all && $urandom_range(99) >= withhold_percent) begin
        llcq_credit <= 1'b1;
        free_places--;
        credits_out++;
      end

      held <= commands.size() + returns.size();
    end
  end

endmodule
