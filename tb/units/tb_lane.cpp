#include <algorithm>
#include <deque>

#include "Vlane_lane5.h"
#include "Vlane_lane5___024root.h"
#include "tb_support.hpp"

using namespace d2db;

namespace {

constexpr int kLane = 5;
constexpr int kBusLag = 3;              // lane_afull to a held bus, as in the scan testbench
constexpr int kFifoWords = 512;         // lane FIFO depth
constexpr int kWriteLag = 2;            // out_free counts a write this many clocks late
constexpr int kReadDelay = 2;           // cfg_rdata follows a stable cfg_addr
constexpr long kIdleLimit = 400000;
constexpr uint16_t kOldLayerMap = 0x0007;   // cfg_addr of release 1's LAYER_MAP
constexpr int kTailClocks = 3000;
constexpr long kLateWriteClocks[] = {1, 2, 3, 500};     // after the last word of a run

// PLANS
struct LanePass {
    std::string label;
    std::vector<BusWord> bus;           // the whole broadcast bus of the pass
    PassInfo info;
    std::vector<LaneWord> expected;
    std::vector<long> group_rows;       // pixels that read E_1 in the first k distance rows
    long hold_band = -1;                // the bus stops before this band start
    long hold_clocks = 0;
};

struct LaneRun {
    std::string name;
    LaneConfig config;
    std::vector<LanePass> passes;
    double gap_start = 0.0, gap_stop = 1.0;       // bus idle bursts
    double pause_start = 0.0, pause_stop = 1.0;   // packer not reading
    int flush_pass = 0;                           // the pass that a reset drops
    long flush_at = -1;                           // clock of the reset
    long flush_words = -1;                        // or once the pass has written this many words
    bool hold_next = false;                       // the next pass waits on the bus for the reset
    bool reset_write = false;                     // table write in the first clock after the reset
    uint16_t write_address = 0;
    uint32_t write_data = 0;
    bool late_writes = false;                     // writes to the last pass's bank once it has left
    std::vector<std::string> plan_faults;         // why the run would prove nothing
};

LanePass lane_pass(const std::string& label, const std::vector<uint32_t>& slot, const PassInfo& info,
                   const LaneConfig& config) {
    LanePass pass;
    pass.label = label;
    pass.info = info;
    pass.bus = dispatch(slot, info).bus;
    const LaneResult result = render_lane(kLane, lane_words(pass.bus, kLane), config);
    pass.expected = result.words;
    const Plane<DistancePixel>& distance = result.distance;
    long count = 0;
    pass.group_rows.push_back(0);
    for (int y = distance.first_row(); y < distance.end_row(); ++y) {
        for (int x = distance.first_column(); x < distance.end_column(); ++x)
            count += info.two_sets && distance(y, x).group;
        pass.group_rows.push_back(count);
    }
    return pass;
}

// BENCH
struct PassResult {
    std::string name;
    tb::Mismatches mismatches;
    long words = 0;
    int dense_pulses = 0;
    bool complete = false;
    std::string detail;
};

struct FeedWord {
    BusWord word;
    int pass;
    long hold;
};

struct Written {
    long clock;
    LaneWord word;
};

uint32_t read_config(Vlane_lane5& dut, uint16_t address) {
    dut.cfg_addr = address;
    for (int k = 0; k < kReadDelay; ++k) tb::rising_edge(dut);
    tb::settle(dut);
    return dut.cfg_rdata;
}

std::vector<PassResult> run_lane(const LaneRun& plan, uint64_t seed, const std::string& plant) {
    VerilatedContext context;
    context.fatalOnError(false);
    Vlane_lane5 dut(&context);
    Random random(seed);

    const size_t count = plan.passes.size();
    std::vector<PassResult> results(count + (plan.late_writes ? 2 : 1));
    for (size_t p = 0; p < count; ++p) results[p].name = plan.name + ": " + plan.passes[p].label;
    PassResult& setup = results[count];
    setup.name = plan.name + ": tables through cfg";

    // LATE WRITES
    // E_0, E_1, a gain and an offset of the last pass's bank, written once its
    // last word has left the lane
    std::vector<std::pair<uint16_t, uint32_t>> late_writes;
    LaneConfig late_config = plan.config;
    if (plan.late_writes) {
        Random draw(seed + 3);
        const int bank = plan.passes.back().info.bank;
        const int region = draw.below(kRegions);
        late_writes = {{static_cast<uint16_t>(0x4000 + 0x400 * bank + draw.below(kEdgeEntries)), 0},
                       {static_cast<uint16_t>(0x5000 + 0x400 * bank + draw.below(kEdgeEntries)), 0},
                       {static_cast<uint16_t>(0x4800 + 0x10 * bank + 2 * region), 0},
                       {static_cast<uint16_t>(0x4801 + 0x10 * bank + 2 * region), 0}};
        for (auto& write : late_writes) {
            write.second = static_cast<uint32_t>(draw.next());
            late_config.write_lane(write.first, write.second);
        }
        results[count + 1].name = plan.name + ": writes to bank " + std::to_string(bank) + " after the last pass";
    }
    size_t late_written = 0;

    dut.clk = 0;
    dut.rst = 1;
    dut.bus_valid = 0;
    dut.cfg_valid = 0;
    dut.out_free = kFifoWords;
    for (int k = 0; k < 8; ++k) tb::rising_edge(dut);
    dut.rst = 0;

    // TABLES
    std::vector<std::pair<uint16_t, uint32_t>> writes;
    for (int bank = 0; bank < 2; ++bank)
        for (const RegisterAccess& access : table_writes(plan.config.tables, bank))
            writes.emplace_back(lane_config_address(access.first), access.second);
    // LAYER_MAP is gone, and a write to its old address must change nothing.
    writes.insert(writes.begin() + static_cast<long>(random.below(static_cast<int>(writes.size()))),
                  {kOldLayerMap, 0xFFFFFFFFu});
    for (const auto& write : writes) {
        dut.cfg_valid = 1;
        dut.cfg_addr = write.first;
        dut.cfg_data = write.second;
        tb::rising_edge(dut);
        dut.cfg_valid = 0;
        if (random.below(4) == 0) tb::rising_edge(dut);
    }
    std::vector<uint16_t> reads = {0x0000, 0x0006, 0x4808, 0x4820, 0x5800, 0x4C00};
    for (int region = 0; region < 2 * kRegions; ++region) reads.push_back(static_cast<uint16_t>(0x4800 + region));
    for (int region = 0; region < 2 * kRegions; ++region) reads.push_back(static_cast<uint16_t>(0x4810 + region));
    for (int k = 0; k < 64; ++k) reads.push_back(static_cast<uint16_t>(0x4000 + random.below(2048)));
    for (int k = 0; k < 64; ++k) reads.push_back(static_cast<uint16_t>(0x5000 + random.below(2048)));
    {
        const uint32_t got = read_config(dut, kOldLayerMap);
        if (got != 0) setup.mismatches.note("old LAYER_MAP address reads " + tb::hex(got) + ", expected 0");
    }
    for (uint16_t address : reads) {
        const uint32_t got = read_config(dut, address);
        const uint32_t want = plan.config.read_lane(address);
        if (got != want)
            setup.mismatches.note("cfg_addr " + tb::hex(address) + " reads " + tb::hex(got) + " expected " +
                                  tb::hex(want));
    }
    if (dut.table_conflict) setup.mismatches.note("table_conflict without a pass");
    for (const std::string& fault : plan.plan_faults) setup.mismatches.note(fault);

    // FEED
    std::vector<FeedWord> feed;
    for (size_t p = 0; p < count; ++p)
        for (const BusWord& word : plan.passes[p].bus) {
            const bool held = word.kind == kBandStart && static_cast<long>(word.data & 0xFFFF) == plan.passes[p].hold_band;
            feed.push_back(FeedWord{word, static_cast<int>(p), held ? plan.passes[p].hold_clocks : 0});
        }

    std::vector<std::vector<Written>> written(count);
    std::vector<std::vector<long>> pulses(count);      // dense pulse clocks of each scan pass
    tb::Bursts gaps(seed + 1, plan.gap_start, plan.gap_stop);
    tb::Bursts pauses(seed + 2, plan.pause_start, plan.pause_stop);

    size_t next_word = 0;
    long hold_left = -1;
    std::deque<bool> afull_history(kBusLag, true);
    std::deque<int> write_history(kWriteLag, 0);       // writes not yet seen in out_free
    std::deque<int> read_history;                      // reads on their way from the packer side
    int occupancy = 0, counted = 0;                    // words held, words that out_free shows
    long clock = 0, idle = 0, tail = 0;
    int out_pass = 0;
    size_t out_index = 0;
    int scan_pass = -1;
    const bool resets = plan.flush_at >= 0 || plan.flush_words >= 0;
    const size_t dropped = static_cast<size_t>(plan.flush_pass);
    bool flushed = !resets;
    bool first_after_reset = false;
    long write_clock = -1;                             // clock of the write after the reset
    int lowest_free = kFifoWords;
    long throttled = 0;                                // clocks with advance_ok low
    int plant_clocks = 0;

    while (true) {
        const bool flush_now = plan.flush_words >= 0
                                   ? out_pass == plan.flush_pass && static_cast<long>(out_index) >= plan.flush_words
                                   : clock == plan.flush_at;
        if (!flushed && flush_now) {
            flushed = true;
            PassResult& cut = results[dropped];
            PassResult& next = results[dropped + 1];
            cut.complete = true;
            cut.name += " (reset after " + std::to_string(out_index) + " words";
            if (plan.passes[dropped].info.two_sets) {
                // The words written so far are checked, and they depend on the
                // distance rows up to four below their last full row.
                const long words_per_row = plan.passes[dropped].info.width / 64;
                const long full_rows = out_index > 0 ? (static_cast<long>(out_index) - 1) / words_per_row : 0;
                const std::vector<long>& rows = plan.passes[dropped].group_rows;
                const long read_e1 = full_rows > 0 ? rows[std::min<size_t>(full_rows + 8, rows.size() - 1)] : 0;
                cut.name += ", " + std::to_string(read_e1) + " pixels with g = 1 in the rows behind them";
                if (read_e1 == 0) cut.mismatches.note("no pixel with g = 1 before the reset");
            }
            cut.name += ")";

            // Bus words offered during the reset must be dropped. From the first
            // clock edge in reset on, lane_afull must be high and no word,
            // dense pulse or conflict may come out. The next pass starts in the
            // first clock after it.
            dut.rst = 1;
            dut.cfg_valid = 0;
            for (int k = 0; k < 6; ++k) {
                dut.bus_valid = 1;
                dut.bus_lanes = 0xFF;
                dut.bus_kind = static_cast<uint8_t>(random.below(4));
                dut.bus_data = static_cast<uint32_t>(random.next());
                tb::settle(dut);
                if (k > 0 && (!dut.lane_afull || dut.out_valid || dut.dense || dut.table_conflict))
                    next.mismatches.note("lane_afull low, or a word, dense or table_conflict during reset");
                tb::rising_edge(dut);
            }
            dut.rst = 0;
            next_word = 0;
            while (next_word < feed.size() && feed[next_word].pass <= plan.flush_pass) ++next_word;
            hold_left = -1;
            std::fill(afull_history.begin(), afull_history.end(), false);
            first_after_reset = true;
            occupancy = counted = 0;                   // the flush empties the lane FIFO too
            std::fill(write_history.begin(), write_history.end(), 0);
            read_history.clear();
            out_pass = plan.flush_pass + 1;
            out_index = 0;
            scan_pass = plan.flush_pass;
        }

        // TABLE WRITE
        dut.cfg_valid = first_after_reset && plan.reset_write;
        if (dut.cfg_valid) {
            dut.cfg_addr = plan.write_address;
            dut.cfg_data = plan.write_data;
            write_clock = clock;
        } else if (late_written < late_writes.size() && out_pass >= static_cast<int>(count) &&
                   tail == kLateWriteClocks[late_written]) {
            dut.cfg_valid = 1;
            dut.cfg_addr = late_writes[late_written].first;
            dut.cfg_data = late_writes[late_written].second;
            ++late_written;
        }

        // BUS
        bool send = false;
        const bool held_for_reset =
            next_word < feed.size() && plan.hold_next && !flushed && feed[next_word].pass > plan.flush_pass;
        if (next_word < feed.size() && !held_for_reset && (!gaps.next() || first_after_reset)) {
            const FeedWord& entry = feed[next_word];
            const bool ours = (entry.word.lanes >> kLane) & 1;
            if (entry.hold > 0 && hold_left < 0) hold_left = entry.hold;
            if (hold_left > 0) {
                --hold_left;
            } else if (!(ours && afull_history.front())) {
                send = true;
            }
        }
        if (first_after_reset && (!send || feed[next_word].word.kind != kPassStart))
            results[dropped + 1].mismatches.note("no pass start word in the first clock after the reset");
        first_after_reset = false;
        dut.bus_valid = send;
        if (send) {
            const BusWord& word = feed[next_word].word;
            dut.bus_lanes = word.lanes;
            dut.bus_kind = word.kind;
            dut.bus_data = word.data;
            ++next_word;
            hold_left = -1;
        } else {
            dut.bus_lanes = static_cast<uint8_t>(random.next());
            dut.bus_kind = static_cast<uint8_t>(random.below(4));
            dut.bus_data = static_cast<uint32_t>(random.next());
        }

        // LANE FIFO
        // the planted fault: a free count that drops to 0 at once after 100 words
        int free_words = kFifoWords - counted;
        if (plant == "free" && results[0].words >= 100 && plant_clocks < 200) {
            free_words = 0;
            ++plant_clocks;
        }
        dut.out_free = static_cast<uint16_t>(std::max(0, free_words));
        lowest_free = std::min(lowest_free, free_words);
        tb::settle(dut);

        if (dut.rootp->lane__DOT__mask_valid && dut.rootp->lane__DOT__mask_pass_start) ++scan_pass;
        throttled += !dut.rootp->lane__DOT__advance_ok;
        if (dut.dense && scan_pass >= 0 && scan_pass < static_cast<int>(count)) {
            pulses[scan_pass].push_back(clock);
            ++results[scan_pass].dense_pulses;
        }
        if (dut.table_conflict) {
            if (write_clock >= 0 && clock - write_clock <= 2)
                results[dropped + 1].mismatches.note("table_conflict after the write in the first clock after the reset");
            else if (late_written > 0)
                results[count + 1].mismatches.note("table_conflict " + std::to_string(tail) +
                                                   " clocks after the last word");
            else
                setup.mismatches.note("table_conflict at clock " + std::to_string(clock));
        }

        int written_now = 0;
        if (dut.out_valid) {
            idle = 0;
            written_now = 1;
            if (dut.out_free == 0 && out_pass < static_cast<int>(count))
                results[out_pass].mismatches.note("word written with out_free 0 at clock " + std::to_string(clock));
            if (++occupancy > kFifoWords && out_pass < static_cast<int>(count))
                results[out_pass].mismatches.note("lane FIFO overflow at clock " + std::to_string(clock));
            LaneWord word;
            word.pixels = static_cast<uint64_t>(dut.out_data[1]) << 32 | dut.out_data[0];
            word.tag = static_cast<uint8_t>(dut.out_data[2] & 0xFF);
            if (out_pass >= static_cast<int>(count)) {
                results[count - 1].mismatches.note("word after the last expected one");
            } else {
                written[out_pass].push_back(Written{clock, word});
                ++results[out_pass].words;
                if (++out_index == plan.passes[out_pass].expected.size()) {
                    results[out_pass].complete = true;
                    ++out_pass;
                    out_index = 0;
                }
            }
        } else {
            ++idle;
        }

        // packer side: reads reach out_free a few clocks later
        if (occupancy > 0 && !pauses.next()) {
            --occupancy;
            read_history.push_back(random.range(3, 8));
        }
        for (int& left : read_history) --left;
        while (!read_history.empty() && read_history.front() <= 0) {
            --counted;
            read_history.pop_front();
        }
        counted += write_history.front();
        write_history.pop_front();
        write_history.push_back(written_now);

        tb::rising_edge(dut);
        afull_history.push_back(dut.lane_afull);
        afull_history.pop_front();
        ++clock;

        if (out_pass >= static_cast<int>(count)) {
            if (++tail > kTailClocks) break;
        } else if (idle > kIdleLimit) {
            results[out_pass].mismatches.note("no word for " + std::to_string(kIdleLimit) + " clocks");
            break;
        }
    }

    // WORDS
    for (size_t p = 0; p < count; ++p) {
        PassResult& result = results[p];
        const std::vector<LaneWord>& expected = plan.passes[p].expected;
        for (size_t k = 0; k < written[p].size() && k < expected.size(); ++k) {
            const LaneWord& got = written[p][k].word;
            const LaneWord& want = expected[k];
            const std::string where = k == 0 ? "header word" : "word " + std::to_string(k);
            uint64_t want_pixels = want.pixels;
            if (plant == "expected" && p == 0 && k == 40) want_pixels ^= 1ull << 9;
            if (got.pixels != want_pixels || (got.tag & ~kTagDense) != want.tag)
                result.mismatches.note(where + " {tag, pixels} " + tb::hex(got.tag) + " " + tb::hex(got.pixels) +
                                       " expected " + tb::hex(want.tag) + " " + tb::hex(want_pixels));

            // the dense tag follows a pulse of the same pass by two clocks
            if (k == 0) continue;
            bool due = false;
            for (long pulse : pulses[p]) due |= pulse <= written[p][k].clock - 2;
            const bool tagged = got.tag & kTagDense;
            if (tagged != due)
                result.mismatches.note(where + (tagged ? " has the dense tag" : " lacks the dense tag"));
        }
    }
    for (size_t p = 0; p < count; ++p)
        if (!results[p].complete) results[p].mismatches.note("stopped after " + std::to_string(results[p].words) + " words");
    if (plan.reset_write) {
        const uint32_t got = read_config(dut, plan.write_address);
        if (got != (plan.write_data & 0xFF))
            results[dropped + 1].mismatches.note("cfg_addr " + tb::hex(plan.write_address) + " written after the reset reads " +
                                                 tb::hex(got) + ", expected " + tb::hex(plan.write_data & 0xFF));
    }
    if (plan.late_writes) {
        PassResult& late = results[count + 1];
        if (late_written != late_writes.size())
            late.mismatches.note(std::to_string(late_written) + " of " + std::to_string(late_writes.size()) + " writes made");
        for (const auto& write : late_writes) {
            const uint32_t got = read_config(dut, write.first);
            const uint32_t want = late_config.read_lane(write.first);
            if (got != want)
                late.mismatches.note("cfg_addr " + tb::hex(write.first) + " reads " + tb::hex(got) + " expected " +
                                     tb::hex(want));
        }
        late.detail = std::to_string(late_written) + " writes, 1 to 500 clocks after the last word";
    }
    if (context.gotError()) setup.mismatches.note("simulation reported an error ($error in the lane)");
    tb::save_coverage(context);
    if (plan.pause_start > 0)
        setup.name += ", lowest out_free " + std::to_string(lowest_free) + ", advance_ok low for " +
                      std::to_string(throttled) + " clocks";
    return results;
}

// RUNS
LaneRun case_run(const tb::Options& options, const std::string& name, const std::vector<int>& passes) {
    const tb::LoadedCase loaded = tb::load_case(options, name);
    LaneRun run;
    run.name = name;
    run.config = case_lane_config(loaded.file);
    for (int pass : passes)
        run.passes.push_back(lane_pass(name + " pass " + std::to_string(pass), loaded.slot, tb::case_pass(loaded, pass),
                                       run.config));
    return run;
}

void add_case(const tb::Options& options, LaneRun& run, const std::string& name, int pass) {
    const tb::LoadedCase loaded = tb::load_case(options, name);
    run.passes.push_back(lane_pass(name + " pass " + std::to_string(pass), loaded.slot, tb::case_pass(loaded, pass),
                                   run.config));
}

std::vector<LaneRun> lane_runs(const tb::Options& options) {
    std::vector<LaneRun> runs;

    LaneRun contacts = case_run(options, "contacts_2048", {0, 1});
    contacts.name = "contacts, two dies";
    contacts.gap_start = 0.1, contacts.gap_stop = 0.3, contacts.pause_start = 0.3, contacts.pause_stop = 0.5;
    runs.push_back(contacts);

    LaneRun widths = case_run(options, "diagonal_2048", {0});
    widths.name = "diagonal, then other widths";
    add_case(options, widths, "diagonal_576", 1);
    add_case(options, widths, "lines_v_1024", 2);
    add_case(options, widths, "short_stripe_576", 3);
    widths.pause_start = 0.01, widths.pause_stop = 0.01;
    runs.push_back(widths);

    LaneRun tables = case_run(options, "random_tables_2048", {0, 1});
    tables.name = "random tables and kernel, packer pauses";
    tables.pause_start = 0.002, tables.pause_stop = 0.0005;
    runs.push_back(tables);

    LaneRun layers = case_run(options, "layers_2048", {0});
    layers.name = "layers";
    layers.gap_start = 0.05, layers.gap_stop = 0.05;
    runs.push_back(layers);

    LaneRun bank = case_run(options, "bank1_1024", {0});
    bank.name = "bank 1 and slot 1";
    add_case(options, bank, "zone_edges_576", 0);
    runs.push_back(bank);

    LaneRun throttle = case_run(options, "comb_limit_2048", {0});
    throttle.name = "slow packer";
    add_case(options, throttle, "contacts_576", 1);
    throttle.pause_start = 0.2, throttle.pause_stop = 0.004;
    runs.push_back(throttle);

    LaneRun dense = case_run(options, "lines_h_2048", {0});
    dense.name = "dense bands";
    dense.passes[0].hold_band = 3;
    dense.passes[0].hold_clocks = 30000;
    dense.passes[0].label += ", bus held before band 3";
    add_case(options, dense, "unclipped_rail_1024", 0);
    add_case(options, dense, "lines_v_2048", 1);
    runs.push_back(dense);

    // Random polygons on every tag, random tables in both banks and random or
    // Gaussian kernels.
    LaneRun random{"random polygons, tables and kernels"};
    {
        Random draw(options.seed * 1234 + 5);
        for (int bank = 0; bank < 2; ++bank) {
            random.config.tables.edge[bank] = edge_random(draw.next());
            for (int region = 0; region < kRegions; ++region) {
                random.config.tables.gain[bank][region] = static_cast<uint16_t>(draw.below(512));
                random.config.tables.offset[bank][region] = static_cast<uint16_t>(draw.below(1024));
            }
        }
        const uint32_t layer_map = (static_cast<uint32_t>(draw.below(256)) << 16) | (0xFF & ~(1u << draw.below(8)));
        const int widths[] = {2048, 1024, 576};
        for (int k = 0; k < 3; ++k) {
            PassInfo info;
            info.width = widths[k];
            info.length = draw.range(1, 70);
            info.bank = draw.below(2);
            info.slot = draw.below(2);
            info.pass = k;
            info.layer_map = layer_map;
            info.cv = k == 1 ? gauss_kernel(1.0) : std::array<uint16_t, 5>{};
            info.ch = k == 1 ? gauss_kernel(1.4) : std::array<uint16_t, 5>{};
            if (k != 1)
                for (int tap = 0; tap < 5; ++tap) {
                    info.cv[tap] = static_cast<uint16_t>(draw.below(400));
                    info.ch[tap] = static_cast<uint16_t>(draw.below(400));
                }
            const std::vector<Polygon> polygons = tb::random_polygons(info.geometry(), draw.next(), 700);
            random.passes.push_back(lane_pass("S = " + std::to_string(info.width) + ", L = " +
                                                  std::to_string(info.length) + ", bank " + std::to_string(info.bank),
                                              tb::polygon_slot(info.geometry(), polygons), info, random.config));
        }
    }
    random.gap_start = 0.1, random.gap_stop = 0.3, random.pause_start = 0.05, random.pause_stop = 0.02;
    runs.push_back(random);

    // E_0 and E_1 random and different in both banks. A one-set pass is
    // followed at once by two-set passes with other layer maps, the first with
    // identity kernels so that every v reaches the output unblurred.
    LaneRun sets{"one set, then two sets"};
    {
        Random draw(options.seed * 1234 + 77);
        for (int bank = 0; bank < 2; ++bank) {
            sets.config.tables.edge[bank] = edge_random(draw.next());
            sets.config.tables.edge1[bank] = edge_random(draw.next());
            for (int region = 0; region < kRegions; ++region) {
                sets.config.tables.gain[bank][region] = static_cast<uint16_t>(draw.range(128, 400));
                sets.config.tables.offset[bank][region] = static_cast<uint16_t>(draw.range(-40, 40) & 0x3FF);
            }
        }
        const uint32_t layer_maps[] = {0x00F0FF7F, 0x00A5FFFF, 0x005AFEFF};
        const int widths[] = {1024, 2048, 576};
        const int lengths[] = {40, 50, 30};
        for (int k = 0; k < 3; ++k) {
            PassInfo info;
            info.width = widths[k];
            info.length = lengths[k];
            info.bank = k & 1;
            info.pass = 10 + k;
            info.two_sets = k > 0;
            info.layer_map = layer_maps[k];
            if (k == 2) {
                info.cv = gauss_kernel(1.0);
                info.ch = gauss_kernel(1.2);
            }
            const std::vector<Polygon> polygons = tb::random_polygons(info.geometry(), draw.next(), 700);
            sets.passes.push_back(lane_pass(std::string(info.two_sets ? "two sets" : "one set") + ", S = " +
                                                std::to_string(info.width) + ", bank " + std::to_string(info.bank) +
                                                ", layer map " + tb::hex(info.layer_map),
                                            tb::polygon_slot(info.geometry(), polygons), info, sets.config));
        }
    }
    sets.gap_start = 0.05, sets.gap_stop = 0.3, sets.pause_start = 0.02, sets.pause_stop = 0.05;
    sets.late_writes = true;
    runs.push_back(sets);

    LaneRun set_cases = case_run(options, "two_sets_2048", {0, 1});
    set_cases.name = "two-set cases";
    add_case(options, set_cases, "comb_limit_two_sets_2048", 0);
    set_cases.gap_start = 0.05, set_cases.gap_stop = 0.2, set_cases.pause_start = 0.01, set_cases.pause_stop = 0.01;
    runs.push_back(set_cases);

    LaneRun flush = case_run(options, "layers_2048", {0, 1});
    flush.name = "flush in mid-pass";
    flush.flush_at = 30000;
    flush.pause_start = 0.2, flush.pause_stop = 0.5;
    runs.push_back(flush);

    // A two-set pass with a layer map of its own is reset in mid-pass. The
    // next pass is held back, so that the lane still holds the pass words of
    // the two-set pass. The first clock after the reset writes E_1 of that
    // pass's bank and starts a one-set pass, and a two-set pass with a third
    // layer map follows. All four draw on lane 5, which has features of both
    // groups in both cases.
    LaneRun sets_flush{"flush in mid-pass, two sets"};
    {
        Random draw(options.seed * 1234 + 91);
        for (int bank = 0; bank < 2; ++bank) {
            sets_flush.config.tables.edge[bank] = edge_random(draw.next());
            sets_flush.config.tables.edge1[bank] = edge_random(draw.next());
            for (int region = 0; region < kRegions; ++region) {
                sets_flush.config.tables.gain[bank][region] = static_cast<uint16_t>(draw.range(128, 240));
                sets_flush.config.tables.offset[bank][region] = static_cast<uint16_t>(draw.range(-40, 0) & 0x3FF);
            }
        }
        const tb::LoadedCase before = tb::load_case(options, "two_sets_2048");
        const tb::LoadedCase lanes = tb::load_case(options, "two_sets_lanes_2048");
        PassInfo first = tb::case_pass(before, 0);
        first.bank = 1;
        PassInfo cut = tb::case_pass(lanes, 0);
        PassInfo one_set = tb::case_pass(lanes, 1);
        one_set.bank = 1;
        one_set.two_sets = false;
        one_set.layer_map = 0x0020FFFF;
        PassInfo last = tb::case_pass(lanes, 2);
        last.layer_map = 0x0022FFFF;
        last.cv = last.ch = {{1024, 0, 0, 0, 0}};
        auto label = [](const std::string& name, const PassInfo& info) {
            return name + " pass " + std::to_string(info.pass) + (info.two_sets ? ", two sets" : ", one set") +
                   ", bank " + std::to_string(info.bank) + ", layer map " + tb::hex(info.layer_map);
        };
        sets_flush.passes.push_back(lane_pass(label("two_sets_2048", first), before.slot, first, sets_flush.config));
        sets_flush.passes.push_back(lane_pass(label("two_sets_lanes_2048", cut), lanes.slot, cut, sets_flush.config));

        // E_1 entry read by the most core pixels of the last pass, which has
        // identity kernels, changed in its top bit
        const LaneResult plain = render_lane(kLane, lane_words(dispatch(lanes.slot, last).bus, kLane), sets_flush.config);
        const int lane_width = last.width / kLanes;
        std::vector<long> readers(kEdgeEntries, 0);
        for (int y = 0; y < last.length; ++y)
            for (int x = kLane * lane_width; x < (kLane + 1) * lane_width; ++x)
                if (plain.distance(y, x).group) ++readers[plain.distance(y, x).s_bits()];
        const int entry = static_cast<int>(std::max_element(readers.begin(), readers.end()) - readers.begin());
        sets_flush.reset_write = true;
        sets_flush.write_address = static_cast<uint16_t>(0x5000 + 0x400 * last.bank + entry);
        sets_flush.write_data = sets_flush.config.tables.edge1[last.bank][entry] ^ 0x80u;
        LaneConfig written = sets_flush.config;
        written.write_lane(sets_flush.write_address, sets_flush.write_data);

        sets_flush.passes.push_back(lane_pass(label("two_sets_lanes_2048", one_set), lanes.slot, one_set, written));
        LanePass after = lane_pass(label("two_sets_lanes_2048", last), lanes.slot, last, written);
        long changed = 0;
        for (size_t k = 0; k < after.expected.size() && k < plain.words.size(); ++k)
            changed += after.expected[k].pixels != plain.words[k].pixels;
        after.label += ", E_1 entry " + tb::hex(entry) + " read by " + std::to_string(readers[entry]) + " pixels, " +
                       std::to_string(changed) + " words changed by the write";
        if (changed == 0) sets_flush.plan_faults.push_back("the write after the reset changes no word of the last pass");
        sets_flush.passes.push_back(after);
    }
    sets_flush.flush_pass = 1;
    sets_flush.flush_words = 1000;
    sets_flush.hold_next = true;
    sets_flush.gap_start = 0.05, sets_flush.gap_stop = 0.3, sets_flush.pause_start = 0.2, sets_flush.pause_stop = 0.5;
    runs.push_back(sets_flush);

    return runs;
}

}  // namespace

int main(int argc, char** argv) {
    const tb::Options options = tb::parse_options(argc, argv);
    tb::Tally tally;
    try {
        uint64_t seed = options.seed * 97;
        std::string plant = options.plant;
        for (const LaneRun& run : lane_runs(options)) {
            ++seed;
            if (!tb::selected(options, run.name)) continue;
            for (PassResult& result : run_lane(run, seed, plant)) {
                std::string detail = std::to_string(result.words) + " words";
                if (result.dense_pulses) detail += ", " + std::to_string(result.dense_pulses) + " dense pulses";
                if (result.words == 0 && result.name.find("cfg") != std::string::npos) detail = "";
                if (!result.detail.empty()) detail = result.detail;
                tally.record(result.name, result.mismatches.clean(),
                             result.mismatches.clean() ? detail : result.mismatches.summary());
            }
            plant.clear();
        }
    } catch (const std::exception& error) {
        tally.record("testbench", false, error.what());
    }
    return tally.close();
}
