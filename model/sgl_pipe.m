-- one lane, one clock edge per "clock" rule; a page is 4 bytes, each cache
-- has 2 entries and page 3 is not mapped

const
  PAGE: 4;
  PAGES: 4;
  ELEMENTS: 2;
  MAX_LEN: 6;

  -- true in the design; false shows the check that it protects
  APPLY_AT_ELEMENT_END: true;
  DISCARD_LOOKAHEAD: true;
  WAIT_FOR_FILL: true;

type
  va_t: 0..PAGE*PAGES-1;
  len_t: 0..MAX_LEN;
  page_t: 0..PAGES-1;
  key_t: 0..2;
  version_t: 0..1;
  offset_t: 0..ELEMENTS*MAX_LEN;

  key_state_t: enum { K_IDLE, K_READ, K_COMPARE1, K_COMPARE2, K_DONE, K_WAIT };
  xlate_state_t: enum { T_IDLE, T_READ, T_COMPARE, T_WAIT };
  miss_t: enum { NO_MISS, KEY_MISS, PAGE_MISS };

  element_rec: record
    va: va_t;
    len: len_t;
    key: key_t;
  end;

  region_rec: record
    valid: boolean;
    key: key_t;
    version: version_t;
  end;

  page_rec: record
    valid: boolean;
    page: page_t;
    fault: boolean;
    version: version_t;
  end;

var
  mtu: 2..4;
  elements_left: 0..ELEMENTS;
  ended: boolean;
  message_offset: offset_t;

  next_valid: boolean;
  next_element: element_rec;

  key_state: key_state_t;
  key_element: element_rec;
  key_entry: region_rec;
  key_hit: boolean;
  key_ok: boolean;
  key_version: version_t;

  region_cache: array [0..1] of region_rec;
  page_cache: array [0..1] of page_rec;

  xlate_state: xlate_state_t;
  xlate_page: page_t;
  xlate_entry: page_rec;
  held: 0..2;
  translation: array [0..1] of page_rec;

  seg_valid: boolean;
  seg_va: va_t;
  seg_left: len_t;
  seg_version: version_t;
  seg_key: key_t;

  miss: miss_t;
  miss_version: version_t;

  table_version: version_t;
  applied_version: version_t;
  invalidate_pending: boolean;

function page_of(va: va_t): page_t;
begin
  return va / PAGE;
end;

function last_page(va: va_t; len: len_t): page_t;
begin
  return (va + len - 1) / PAGE;
end;

-- regions: key 0 covers everything, key 1 moves when the tables change,
-- key 2 does not exist
function region_base(key: key_t; version: version_t): va_t;
begin
  if key = 1 & version = 0 then return 4; endif;
  return 0;
end;

function region_end(key: key_t; version: version_t): 0..PAGE*PAGES;
begin
  if key = 1 then
    if version = 0 then return 12; endif;
    return 8;
  endif;
  return PAGE*PAGES;
end;

function element_ok(e: element_rec; version: version_t): boolean;
begin
  return e.key != 2
       & region_base(e.key, version) <= e.va
       & e.va + e.len <= region_end(e.key, version);
end;

-- the page that the translation stage fetches next, one ahead of the segmenter
function want_page(var page: page_t): boolean;
var last: page_t;
var first: boolean;
begin
  if held > 0 then
    if translation[held-1].fault then return false; endif;
  endif;
  if seg_valid then
    last := page_of(seg_va);
    first := held = 0;
    if !first then
      last := translation[held-1].page;
    endif;
    if first then
      page := last;
      return true;
    endif;
    if last < last_page(seg_va, seg_left) then
      page := last + 1;
      return true;
    endif;
    if held = 2 then return false; endif;
    if key_state = K_DONE & key_ok then
      if page_of(key_element.va) != last then
        page := page_of(key_element.va);
        return true;
      endif;
    endif;
    return false;
  endif;
  if held = 0 & key_state = K_DONE & key_ok then
    page := page_of(key_element.va);
    return true;
  endif;
  return false;
end;

procedure push_translation(entry: page_rec);
begin
  translation[held] := entry;
  held := held + 1;
end;

procedure drop_translation();
begin
  translation[0] := translation[1];
  undefine translation[1];
  held := held - 1;
end;

procedure clear_caches();
begin
  for i: 0..1 do
    undefine region_cache[i];
    region_cache[i].valid := false;
    undefine page_cache[i];
    page_cache[i].valid := false;
  endfor;
end;

procedure clear_xlate_state();
begin
  xlate_state := T_IDLE;
  undefine xlate_page;
  undefine xlate_entry;
end;

procedure clear_xlate();
begin
  xlate_state := T_IDLE;
  undefine xlate_page;
  undefine xlate_entry;
  undefine translation;
  held := 0;
end;

function all_done(): boolean;
begin
  return miss = NO_MISS
       & (ended | elements_left = 0 & !next_valid & key_state = K_IDLE & !seg_valid);
end;

ruleset m: 1..2 do
  startstate
  begin
    mtu := 2 * m;
    elements_left := ELEMENTS;
    ended := false;
    message_offset := 0;
    next_valid := false;
    undefine next_element;
    key_state := K_IDLE;
    undefine key_element;
    undefine key_entry;
    undefine key_hit;
    undefine key_ok;
    undefine key_version;
    clear_caches();
    clear_xlate();
    seg_valid := false;
    undefine seg_va;
    undefine seg_left;
    undefine seg_version;
    undefine seg_key;
    miss := NO_MISS;
    undefine miss_version;
    table_version := 0;
    applied_version := 0;
    invalidate_pending := false;
  end;
endruleset;

-- starts at each offset in a page and lengths that end inside a page,
-- cross one page end or cross two
function start_of(i: 0..4): va_t;
begin
  switch i
  case 0: return 1;
  case 1: return 3;
  case 2: return 6;
  case 3: return 10;
  else return 12;
  endswitch;
end;

function length_of(i: 0..2): len_t;
begin
  switch i
  case 0: return 1;
  case 1: return 2;
  else return 6;
  endswitch;
end;

ruleset v: 0..4; n: 0..2; key: key_t do
  rule "prefetcher offers an element"
    !next_valid & elements_left > 0 & !ended
    & start_of(v) + length_of(n) <= PAGE*PAGES
  ==>
  begin
    next_valid := true;
    next_element.va := start_of(v);
    next_element.len := length_of(n);
    next_element.key := key;
    elements_left := elements_left - 1;
  endrule;
endruleset;

rule "software changes the tables and writes INVALIDATE"
  table_version = 0 & !invalidate_pending
==>
begin
  table_version := 1;
  invalidate_pending := true;
endrule;

ruleset fill_now: boolean; fresh: boolean; request_ready: boolean do
  rule "clock"
    !all_done()
  ==>
  var page: page_t;
  var wanted_page: page_t;
  var use: 0..2;
  var size: len_t;
  var version: version_t;
  var applied: boolean;
  var wanted: boolean;
  begin
    applied := false;

    -- the translation stage chooses its page from registered state
    wanted := false;
    if xlate_state = T_IDLE then
      wanted := want_page(wanted_page);
    endif;

    -- invalidation
    if invalidate_pending & (miss = NO_MISS | !WAIT_FOR_FILL)
       & (APPLY_AT_ELEMENT_END & !seg_valid
          | !APPLY_AT_ELEMENT_END & key_state = K_IDLE) then
      clear_caches();
      if DISCARD_LOOKAHEAD then
        if key_state != K_IDLE & key_state != K_WAIT then
          key_state := K_READ;
          undefine key_entry;
          undefine key_hit;
          undefine key_ok;
          undefine key_version;
        endif;
        if !seg_valid then
          clear_xlate();
        endif;
      endif;
      applied_version := table_version;
      invalidate_pending := false;
      applied := true;
    endif;

    -- miss fill
    if fill_now & miss != NO_MISS then
      version := table_version;
      if !fresh then
        version := miss_version;
      endif;
      if miss = KEY_MISS then
        assert key_state = K_WAIT "key fill without a key miss";
        if key_element.key = 2 then
          key_state := K_DONE;
          key_ok := false;
        else
          region_cache[key_element.key % 2].valid := true;
          region_cache[key_element.key % 2].key := key_element.key;
          region_cache[key_element.key % 2].version := version;
          key_state := K_READ;
        endif;
      else
        assert xlate_state = T_WAIT "page fill without a page miss";
        if xlate_page = PAGES-1 then
          xlate_entry.valid := true;
          xlate_entry.page := xlate_page;
          xlate_entry.fault := true;
          xlate_entry.version := version;
          xlate_state := T_COMPARE;
        else
          page_cache[xlate_page % 2].valid := true;
          page_cache[xlate_page % 2].page := xlate_page;
          page_cache[xlate_page % 2].fault := false;
          page_cache[xlate_page % 2].version := version;
          xlate_state := T_READ;
        endif;
      endif;
      miss := NO_MISS;
      undefine miss_version;
    endif;

    if !applied then

      -- segmenter
      if seg_valid & !ended then
        page := page_of(seg_va);
        use := 2;
        if held > 0 then
          if translation[0].page = page then
            use := 0;
          elsif held = 2 & translation[1].page = page then
            drop_translation();
            use := 0;
          endif;
        endif;
        if use = 0 & translation[0].fault then
          ended := true;
          seg_valid := false;
        elsif use = 0 & request_ready then
          size := seg_left;
          if PAGE - seg_va % PAGE < size then
            size := PAGE - seg_va % PAGE;
          endif;
          if mtu - message_offset % mtu < size then
            size := mtu - message_offset % mtu;
          endif;

          -- request checks
          assert translation[0].page = page_of(seg_va)
            "request uses another page's translation";
          assert translation[0].version >= applied_version
            "request uses a translation from before the invalidation";
          assert seg_version >= applied_version
            "request uses a key check from before the invalidation";
          assert seg_key != 2
                 & region_base(seg_key, seg_version) <= seg_va
                 & seg_va + size <= region_end(seg_key, seg_version)
            "request outside its key's region";
          assert seg_va % PAGE + size <= PAGE "request crosses a page";
          assert message_offset % mtu + size <= mtu "request crosses a packet";

          message_offset := message_offset + size;
          seg_left := seg_left - size;
          if seg_left = 0 then
            seg_valid := false;
            undefine seg_va;
            undefine seg_left;
            undefine seg_version;
            undefine seg_key;
          else
            seg_va := seg_va + size;
          endif;
        endif;
      endif;

      -- segmenter takes the next checked element
      if !seg_valid & !ended & key_state = K_DONE then
        if key_ok then
          seg_valid := true;
          seg_va := key_element.va;
          seg_left := key_element.len;
          seg_version := key_version;
          seg_key := key_element.key;
          -- a page that the previous element ended on is not needed again
          if held > 0 then
            if translation[0].page != page_of(seg_va) then
              drop_translation();
            endif;
          endif;
          if held > 0 then
            if translation[0].page != page_of(seg_va) then
              drop_translation();
            endif;
          endif;
        else
          ended := true;
        endif;
        key_state := K_IDLE;
        undefine key_element;
        undefine key_entry;
        undefine key_hit;
        undefine key_ok;
        undefine key_version;
      endif;

      -- key check
      switch key_state
      case K_READ:
        key_entry := region_cache[key_element.key % 2];
        key_state := K_COMPARE1;
      case K_COMPARE1:
        key_hit := key_entry.valid & key_entry.key = key_element.key;
        key_state := K_COMPARE2;
      case K_COMPARE2:
        if key_hit then
          key_ok := element_ok(key_element, key_entry.version);
          key_version := key_entry.version;
          key_state := K_DONE;
        elsif miss = NO_MISS & !fill_now then
          miss := KEY_MISS;
          miss_version := table_version;
          key_state := K_WAIT;
        endif;
      else
      endswitch;

      -- translation
      switch xlate_state
      case T_IDLE:
        if wanted then
          xlate_page := wanted_page;
          xlate_state := T_READ;
        endif;
      case T_READ:
        xlate_entry := page_cache[xlate_page % 2];
        xlate_state := T_COMPARE;
      case T_COMPARE:
        if xlate_entry.valid & xlate_entry.page = xlate_page then
          if held < 2 then
            push_translation(xlate_entry);
            clear_xlate_state();
          endif;
        elsif miss = NO_MISS & !fill_now then
          miss := PAGE_MISS;
          miss_version := table_version;
          xlate_state := T_WAIT;
        endif;
      else
      endswitch;

      -- element intake
      if key_state = K_IDLE & next_valid & !ended then
        key_element := next_element;
        key_state := K_READ;
        next_valid := false;
        undefine next_element;
      endif;
    endif;
  endrule;
endruleset;

liveness "every element is cut or the message ends"
  all_done();
