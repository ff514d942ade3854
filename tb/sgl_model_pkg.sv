`timescale 1ns / 1ps

package sgl_model_pkg;

  import sgl_tb_pkg::*;

  typedef class sgl_wqe;

  // one host read held by the host-DMA model, with the wqe segment that it carries
  typedef struct {
    bit [63:0] addr;
    int unsigned len;
    bit [TAG_WIDTH-1:0] tag;
    int unsigned due;
    bit err;
    int unsigned beat;
    sgl_wqe owner;
    int segment;
  } read_t;

  // module-level arrays of queues lose entries in Verilator when written from a task, so each
  // destination's reads sit in an object of their own
  class sgl_read_queue;
    read_t items[$];
  endclass

  class sgl_wqe;
    bit [15:0] id;
    bit [7:0] qp;
    bit [2:0] mtu_code;
    bit table_mode;
    int lane;
    int unsigned mtu;

    // beats as offered on wqe_
    bit [255:0] beats[$];
    bit lasts[$];

    // expected outcome
    segment_t segments[$];
    bit segment_failed[$];
    // req_ cycle of each read (0 until taken), cpl_ cycles of its first and last beats, and
    // whether the request port was free of stalls and table reads for a while before it
    int unsigned segment_requested[$];
    int unsigned segment_started[$];
    int unsigned segment_returned[$];
    bit segment_prompt[$];
    int unsigned deliver;
    bit [2:0] fault;
    bit read_error;

    // where each element starts, so that a later fault can cut the message there
    int unsigned element_offset[$];
    int element_segment[$];
    int fault_element;

    // table entries in walk order, each with the index of the next element
    bit [63:0] walk_address[$];
    int walk_element[$];

    // elements that the lane takes for this wqe, and how many the lane took before it
    int unsigned stream_elements;
    int unsigned stream_base;

    // progress on pl_
    int unsigned sent;
    int unsigned packet_bytes;
    int segment_index;
    bit in_packet;
    bit packet_read_error;
    int unsigned sop_cycle;
    int unsigned eom_cycle;
    // the longest wait between two beats of one of its packets on pl_
    int unsigned last_beat_cycle;
    int unsigned longest_gap;

    function bit [2:0] code();
      if (fault != CODE_OK)
        return fault;
      return read_error ? CODE_READ : CODE_OK;
    endfunction

    function bit [23:0] tag();
      return {qp, id};
    endfunction

    function string name();
      return $sformatf("wqe %0h qp %0d", id, qp);
    endfunction
  endclass

  // tables, expectations and counters shared by the bench models
  class sgl_model;
    bit [47:0] key_base[bit [23:0]];
    bit [39:0] key_length[bit [23:0]];
    bit [35:0] page_map[bit [51:0]];
    bit [127:0] table_entry[bit [63:0]];
    bit [63:0] table_start[$];
    int unsigned table_bytes[$];

    // tables reached by a wqe, with the next entry that the prefetcher must read
    sgl_wqe table_owner[bit [63:0]];
    int unsigned table_count[bit [63:0]];
    bit [63:0] table_chain[bit [63:0]];
    bit [63:0] table_cursor[bit [63:0]];

    // keys {lane, key} and pages {lane, page} that a lane may miss on
    bit lane_key[bit [25:0]];
    bit lane_page[bit [53:0]];

    // tags of wqes that a core reset dropped
    bit dropped[bit [23:0]];

    sgl_wqe lane_wqes[NUM_LANES][$];
    sgl_wqe lane_status[NUM_LANES][$];
    sgl_wqe request_wqe[NUM_LANES][$];
    int request_segment[NUM_LANES][$];
    int unsigned latency_beats[NUM_LANES][$];

    int unsigned next_id;
    int unsigned next_host_page;
    int unsigned next_table_byte;
    int unsigned accepted;
    int unsigned lane_elements[NUM_LANES];
    int unsigned statuses;
    int unsigned status_errors;

    // read error injection on lane reads and on table reads, in percent
    int unsigned read_error_pct;
    int unsigned table_error_pct;
    int unsigned table_errors;
    int unsigned table_reads;
    bit latency_check;
    int unsigned latency_max;

    // each destination's reads and beats outstanding at the host, and all that it has requested
    int unsigned window_reads[5];
    int unsigned window_beats[5];
    int unsigned requests_taken[5];
    int unsigned request_beats_taken[5];

    function new();
      next_id = 16'h1000;
      next_host_page = 36'h00100;
      next_table_byte = 0;
    endfunction

    // translation tables

    function void add_key(bit [23:0] key, bit [47:0] base, bit [39:0] length);
      key_base[key] = base;
      key_length[key] = length;
    endfunction

    function bit [35:0] allocate_host_page();
      bit [35:0] page;
      page = 36'h00100 + next_host_page * 36'h00137;
      next_host_page++;
      return page;
    endfunction

    function void map_pages(bit [63:0] va, int unsigned bytes);
      bit [51:0] first;
      bit [51:0] last;
      first = va[63:12];
      last = (va + bytes - 1) >> 12;
      for (bit [51:0] page = first; page <= last; page++)
        page_map[page] = allocate_host_page();
    endfunction

    function void unmap_page(bit [63:0] va);
      page_map.delete(va[63:12]);
    endfunction

    // element tables in host memory

    function bit [63:0] allocate_table(int unsigned entries, int unsigned skew);
      bit [63:0] address;
      address = 64'h0000_5a00_0000_0000 + next_table_byte + skew * 16;
      next_table_byte += (entries + skew + 8) * 16;
      next_table_byte = (next_table_byte + 255) & ~255;
      return address;
    endfunction

    function void write_table(bit [63:0] address, bit [127:0] entries[$]);
      foreach (entries[i])
        table_entry[address + i * 16] = entries[i];
      table_start.push_back(address);
      table_bytes.push_back(entries.size() * 16);
    endfunction

    function bit table_covers(bit [63:0] address, int unsigned length);
      foreach (table_start[i])
        if (address >= table_start[i] && address + length <= table_start[i] + table_bytes[i])
          return 1;
      return 0;
    endfunction

    function bit [7:0] read_byte(bit [63:0] address);
      bit [63:0] entry;
      entry = {address[63:4], 4'h0};
      if (table_entry.exists(entry)) begin
        bit [127:0] bits;
        bits = table_entry[entry];
        return bits[address[3:0] * 8 +: 8];
      end
      return host_byte(address);
    endfunction

    // wqe construction

    function sgl_wqe new_wqe(bit [7:0] qp, bit [2:0] mtu_code);
      sgl_wqe wqe;
      wqe = new();
      wqe.id = next_id[15:0];
      next_id++;
      wqe.qp = qp;
      wqe.mtu_code = mtu_code;
      wqe.lane = qp % NUM_LANES;
      wqe.mtu = 256 << (mtu_code > 4 ? 0 : mtu_code);
      return wqe;
    endfunction

    function bit [127:0] header(sgl_wqe wqe, bit table_mode, bit [2:0] count);
      bit [127:0] bits;
      bits = '0;
      bits[15:0] = wqe.id;
      bits[23:16] = wqe.qp;
      bits[26:24] = wqe.mtu_code;
      bits[27] = table_mode;
      bits[30:28] = count;
      // reserved bits carry noise, which the engine must ignore
      bits[127:96] = random32();
      return bits;
    endfunction

    // count and beats override the header's count and the beat count, for malformed wqes
    function sgl_wqe inline_wqe(bit [7:0] qp, bit [2:0] mtu_code, element_t elements[$],
                                int count = -1, int beats = -1);
      sgl_wqe wqe;
      bit [127:0] fields[4];
      bit [2:0] count_field;
      int beat_count;
      bit malformed;
      wqe = new_wqe(qp, mtu_code);
      count_field = (count < 0) ? elements.size() : count;
      for (int i = 0; i < 4; i++) begin
        fields[i] = (i < elements.size()) ? pack_element(elements[i]) : {4{random32()}};
        fields[i][127:121] = 7'(random32());
      end
      beat_count = (count_field <= 1) ? 1 : (count_field <= 3) ? 2 : 3;
      if (count_field == 0 || count_field > 4)
        beat_count = 1;
      if (beats > 0)
        beat_count = beats;
      malformed = mtu_code > 4 || count_field == 0 || count_field > 4;
      if (beat_count != ((count_field <= 1) ? 1 : (count_field <= 3) ? 2 : 3))
        malformed = 1;
      wqe.beats.push_back({fields[0], header(wqe, 0, count_field)});
      if (beat_count > 1)
        wqe.beats.push_back({fields[2], fields[1]});
      if (beat_count > 2)
        wqe.beats.push_back({128'(random32()), fields[3]});
      for (int i = 3; i < beat_count; i++)
        wqe.beats.push_back({8{random32()}});
      foreach (wqe.beats[i])
        wqe.lasts.push_back(i == wqe.beats.size() - 1);
      if (malformed) begin
        predict(wqe, elements, CODE_MALFORMED, 0);
        wqe.stream_elements = 1;
      end else begin
        element_t used[$];
        for (int i = 0; i < count_field; i++)
          used.push_back(elements[i]);
        predict(wqe, used, CODE_OK, 0);
        // a zero length is the last element passed on
        wqe.stream_elements = count_field;
        for (int i = count_field - 1; i >= 0; i--)
          if (elements[i].len == 0)
            wqe.stream_elements = i + 1;
      end
      return wqe;
    endfunction

    function sgl_wqe table_wqe(bit [7:0] qp, bit [2:0] mtu_code, bit [63:0] address,
                               bit [15:0] count, int beats = 1);
      sgl_wqe wqe;
      element_t walked[$];
      bit [2:0] stop;
      wqe = new_wqe(qp, mtu_code);
      wqe.table_mode = 1;
      wqe.beats.push_back({pack_pointer(address, count, 0), header(wqe, 1, 3'd1)});
      for (int i = 1; i < beats; i++)
        wqe.beats.push_back({8{random32()}});
      foreach (wqe.beats[i])
        wqe.lasts.push_back(i == wqe.beats.size() - 1);
      if (mtu_code > 4 || count == 0 || beats != 1) begin
        predict(wqe, walked, CODE_MALFORMED, 0);
        wqe.stream_elements = 1;
        return wqe;
      end
      stop = walk(wqe, address, count, walked);
      predict(wqe, walked, stop, 1);
      wqe.stream_elements = walked.size() + (stop != CODE_OK);
      return wqe;
    endfunction

    // walks a table and its chains, and returns 4 where a chain is malformed
    function bit [2:0] walk(sgl_wqe wqe, bit [63:0] address, bit [15:0] count, ref element_t walked[$]);
      int level;
      level = 1;
      forever begin
        bit chained;
        chained = 0;
        table_owner[address] = wqe;
        table_count[address] = count;
        table_chain[address] = 0;
        table_cursor[address] = address;
        for (int i = 0; i < count; i++) begin
          bit [127:0] bits;
          bits = table_entry.exists(address + i * 16) ? table_entry[address + i * 16] : '0;
          wqe.walk_address.push_back(address + i * 16);
          wqe.walk_element.push_back(walked.size());
          if (bits[120]) begin
            table_chain[address] = address + i * 16;
            if (level == 3 || bits[79:64] == 0)
              return CODE_MALFORMED;
            address = bits[63:0];
            count = bits[79:64];
            chained = 1;
            break;
          end
          walked.push_back('{va: bits[63:0], len: bits[95:64], key: bits[119:96]});
        end
        if (!chained)
          return CODE_OK;
        level++;
      end
    endfunction

    // message bytes, read requests and fault point of a wqe
    function void predict(sgl_wqe wqe, element_t elements[$], bit [2:0] stop, bit from_table);
      int unsigned offset;
      offset = 0;
      wqe.fault = CODE_OK;
      wqe.fault_element = elements.size();
      foreach (elements[i])
        allow_lookups(wqe.lane, elements[i]);
      if (stop == CODE_MALFORMED && !from_table) begin
        wqe.fault = CODE_MALFORMED;
        wqe.fault_element = 0;
        wqe.deliver = 0;
        return;
      end
      foreach (elements[i]) begin
        element_t element;
        bit [63:0] va;
        int unsigned remaining;
        bit first;
        element = elements[i];
        wqe.element_offset.push_back(offset);
        wqe.element_segment.push_back(wqe.segments.size());
        wqe.fault_element = i;
        if (element.len == 0 || element.va[63:48] != 0) begin
          wqe.fault = CODE_MALFORMED;
          break;
        end
        if (!key_base.exists(element.key) || element.va < key_base[element.key] ||
            element.va + element.len > key_base[element.key] + key_length[element.key]) begin
          wqe.fault = CODE_KEY;
          break;
        end
        first = 1;
        va = element.va;
        remaining = element.len;
        while (remaining > 0) begin
          int unsigned chunk;
          if (!page_map.exists(va[63:12])) begin
            wqe.fault = CODE_XLATE;
            break;
          end
          chunk = remaining;
          if (chunk > 4096 - va[11:0])
            chunk = 4096 - va[11:0];
          if (chunk > wqe.mtu - offset % wqe.mtu)
            chunk = wqe.mtu - offset % wqe.mtu;
          wqe.segments.push_back('{offset: offset, host: {16'h0, page_map[va[63:12]], va[11:0]}, len: chunk,
                                   first: first});
          first = 0;
          wqe.segment_failed.push_back(0);
          wqe.segment_requested.push_back(0);
          wqe.segment_started.push_back(0);
          wqe.segment_returned.push_back(0);
          wqe.segment_prompt.push_back(0);
          offset += chunk;
          va += chunk;
          remaining -= chunk;
        end
        if (wqe.fault != CODE_OK)
          break;
      end
      if (wqe.fault == CODE_OK)
        wqe.fault_element = elements.size();
      if (wqe.fault == CODE_OK && stop != CODE_OK)
        wqe.fault = stop;
      wqe.deliver = offset;
    endfunction

    function void allow_lookups(int lane, element_t element);
      bit [51:0] page;
      lane_key[{2'(lane), element.key}] = 1;
      if (element.len == 0)
        return;
      page = element.va[63:12];
      for (int n = 0; n < 64 && page <= (element.va + element.len - 1) >> 12; n++, page++)
        lane_page[{2'(lane), page}] = 1;
    endfunction

    // table reads

    // each table is read in order from its next unread entry, exactly to the next 64-byte boundary or
    // the table's end, and nothing after its chain entry; returns the fault, or an empty string
    function string check_table_read(bit [63:0] address, int unsigned length);
      foreach (table_owner[start])
        if (address >= start && address < start + table_count[start] * 16) begin
          bit [63:0] table_end;
          bit [63:0] stop;
          table_end = start + table_count[start] * 16;
          stop = {address[63:6], 6'h00} + 64;
          if (stop > table_end)
            stop = table_end;
          if (address != table_cursor[start])
            return $sformatf("prefetcher reads table %h at %h, its next unread entry is %h", start, address,
                             table_cursor[start]);
          if (address + length != stop)
            return $sformatf("prefetcher reads table %h at %h for %0d bytes, expected %0d", start, address,
                             length, stop - address);
          table_reads++;
          table_cursor[start] = address + length;
          if (table_chain[start] != 0 && table_chain[start] < address + length)
            table_cursor[start] = table_end;
          return "";
        end
      return $sformatf("prefetcher reads %h+%0d, in no table that a wqe reaches", address, length);
    endfunction

    // a failed table read ends its wqe at the first entry that the read holds
    function void table_read_failed(bit [63:0] address, int unsigned length);
      foreach (table_owner[start])
        if (address >= start && address < start + table_count[start] * 16) begin
          sgl_wqe wqe;
          wqe = table_owner[start];
          foreach (wqe.walk_address[i])
            if (wqe.walk_address[i] >= address && wqe.walk_address[i] < address + length) begin
              cut(wqe, wqe.walk_element[i], CODE_READ);
              table_errors++;
              return;
            end
          return;
        end
    endfunction

    // ends a wqe before an element, unless an earlier fault ends it first
    function void cut(sgl_wqe wqe, int element, bit [2:0] code);
      int unsigned offset;
      int keep;
      sgl_wqe kept_wqes[$];
      int kept_segments[$];
      if (element > wqe.fault_element)
        return;
      if (element < wqe.element_offset.size()) begin
        offset = wqe.element_offset[element];
        keep = wqe.element_segment[element];
      end else begin
        offset = wqe.deliver;
        keep = wqe.segments.size();
      end
      while (wqe.segments.size() > keep) begin
        void'(wqe.segments.pop_back());
        void'(wqe.segment_failed.pop_back());
        void'(wqe.segment_requested.pop_back());
        void'(wqe.segment_started.pop_back());
        void'(wqe.segment_returned.pop_back());
        void'(wqe.segment_prompt.pop_back());
      end
      wqe.deliver = offset;
      wqe.fault = code;
      wqe.fault_element = element;

      // reads that the lane will never issue
      while (request_wqe[wqe.lane].size() != 0) begin
        sgl_wqe queued;
        int segment;
        queued = request_wqe[wqe.lane].pop_front();
        segment = request_segment[wqe.lane].pop_front();
        if (queued != wqe || segment < keep) begin
          kept_wqes.push_back(queued);
          kept_segments.push_back(segment);
        end
      end
      foreach (kept_wqes[i]) begin
        request_wqe[wqe.lane].push_back(kept_wqes[i]);
        request_segment[wqe.lane].push_back(kept_segments[i]);
      end
    endfunction

    // req_ cycle of the last read of the packet that starts at message byte start, whether that read
    // met a prompt request port, and whether every read that feeds the first payload beat had
    // returned by cycle ready_by, or 0 while a read is not yet requested and for the packet that a
    // fault closes
    function bit packet_timing(sgl_wqe wqe, int unsigned start, int unsigned ready_by,
                               output int unsigned last_request, output bit prompt, output bit first_ready,
                               output bit first_ends_message);
      int unsigned stop;
      bit found;
      last_request = 0;
      prompt = 0;
      first_ready = 1;
      found = 0;
      if (start >= wqe.deliver)
        return 0;
      stop = start + wqe.mtu;
      if (stop > wqe.deliver)
        stop = wqe.deliver;
      if (wqe.fault != CODE_OK && stop == wqe.deliver)
        return 0;
      first_ends_message = stop == wqe.deliver && stop - start <= 64;
      foreach (wqe.segments[i])
        if (wqe.segments[i].offset >= start && wqe.segments[i].offset < stop) begin
          found = 1;
          if (wqe.segment_requested[i] == 0)
            return 0;
          if (wqe.segment_requested[i] >= last_request) begin
            last_request = wqe.segment_requested[i];
            prompt = wqe.segment_prompt[i];
          end
          if (wqe.segments[i].offset < start + 64 &&
              (wqe.segment_returned[i] == 0 || wqe.segment_returned[i] > ready_by))
            first_ready = 0;
        end
      return found;
    endfunction

    // scoreboard

    // called when beat 0 of a wqe is taken
    function void accept(sgl_wqe wqe);
      wqe.stream_base = lane_elements[wqe.lane];
      lane_elements[wqe.lane] += wqe.stream_elements;
      lane_wqes[wqe.lane].push_back(wqe);
      foreach (wqe.segments[i]) begin
        request_wqe[wqe.lane].push_back(wqe);
        request_segment[wqe.lane].push_back(i);
      end
      accepted++;
    endfunction

    function int pending();
      int count;
      count = 0;
      for (int lane = 0; lane < NUM_LANES; lane++)
        count += lane_wqes[lane].size() + lane_status[lane].size();
      return count;
    endfunction

    // a push to an indexed queue made from a module's task is lost in Verilator, so the bench
    // modules change these queues only through the methods below

    function bit next_request(int lane, output sgl_wqe wqe, output int index);
      if (request_wqe[lane].size() == 0)
        return 0;
      wqe = request_wqe[lane].pop_front();
      index = request_segment[lane].pop_front();
      return 1;
    endfunction

    function sgl_wqe open_message(int lane);
      if (lane_wqes[lane].size() == 0)
        return null;
      return lane_wqes[lane][0];
    endfunction

    function void close_message(int lane);
      sgl_wqe wqe;
      wqe = lane_wqes[lane].pop_front();
      lane_status[lane].push_back(wqe);
    endfunction

    function sgl_wqe next_status(int lane);
      if (lane_status[lane].size() == 0)
        return null;
      return lane_status[lane].pop_front();
    endfunction

    function void completion_beat(int lane, int unsigned when);
      latency_beats[lane].push_back(when);
    endfunction

    function bit payload_beat(int lane, output int unsigned when);
      if (latency_beats[lane].size() == 0)
        return 0;
      when = latency_beats[lane].pop_front();
      return 1;
    endfunction

    // a core reset drops every wqe in the engine
    function void core_reset();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        foreach (lane_wqes[lane][i])
          dropped[lane_wqes[lane][i].tag()] = 1;
        foreach (lane_status[lane][i])
          dropped[lane_status[lane][i].tag()] = 1;
        lane_wqes[lane].delete();
        lane_status[lane].delete();
        request_wqe[lane].delete();
        request_segment[lane].delete();
        latency_beats[lane].delete();
      end
      statuses = 0;
      status_errors = 0;
    endfunction
  endclass

  sgl_model model = new();

endpackage
