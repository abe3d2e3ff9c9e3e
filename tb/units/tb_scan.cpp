#include <algorithm>
#include <deque>
#include <map>

#include "Vscan_lane0.h"
#include "Vscan_lane3.h"
#include "Vscan_lane7.h"
#include "tb_support.hpp"

using namespace d2db;

namespace {

// The dispatcher sees lane_afull through its own registers and the two bus
// registers, so a word can still arrive this many clocks after in_afull rises.
constexpr int kBusLag = 3;

// Clocks by which the wait seen at the mask port may differ from the readout's
// own count (pixels still queued when the wait starts, fetch latency after it).
// With advance_ok held high the port sees exactly kReadoutLatency more clocks
// than the readout counts.
constexpr int kDenseMargin = 6;
constexpr int kReadoutLatency = 3;

constexpr long kIdleLimit = 400000;     // clocks without a pixel before a case gives up
constexpr int kTailClocks = 3000;       // clocks watched after the last expected pixel

const int kScanLanes[] = {0, 3, 7};

// PLANS
struct Hold {
    int band = -1;          // the bus stops before the start word of this band
    int after_band = -1;    // and sends it once the last pixel of this band is out
    int delay = 0;          // plus this many clocks
};

// A pixel whose mask bits were worked out by hand from the crossing rules.
struct MaskProbe {
    int x = 0;
    int y = 0;
    uint8_t bits = 0;        // kInsideBit, kEdgeBit, kLayerBit, kGroupBit
    std::string what;
};

struct PassPlan {
    std::string label;
    std::vector<BusWord> words;
    ScanResult expected;
    std::vector<Hold> holds;
    std::vector<MaskProbe> probes;
    std::vector<std::string> notes;
    long stall_last_band = 0;    // advance_ok low this long when the last band starts
};

struct RunPlan {
    std::string name;
    uint32_t layer_map = kLayerMapReset;
    std::vector<PassPlan> passes;
    double gap_start = 0.0, gap_stop = 1.0;       // bus idle bursts
    double stall_start = 0.0, stall_stop = 1.0;   // advance_ok low bursts
    long flush_at = -1;                           // reset in pass 0, which is then dropped
    bool exact_dense = false;                     // advance_ok never falls, so the wait is known exactly
};

uint64_t packed_kernel(const std::array<uint16_t, 5>& taps) {
    uint64_t value = 0;
    for (int k = 0; k < 5; ++k) value |= static_cast<uint64_t>(taps[k] & 0x7FF) << (11 * k);
    return value;
}

int band_slack(int lane_width) { return std::max(0, 48 * lane_width - 32 * (lane_width + kHalo * 2)); }

// The layer map goes to the lane in pass start word P7.
PassPlan make_pass(const std::string& label, int lane, const std::vector<uint32_t>& slot, PassInfo pass,
                   uint32_t layer_map) {
    PassPlan plan;
    plan.label = label;
    pass.layer_map = layer_map;
    plan.words = lane_words(dispatch(slot, pass).bus, lane);
    plan.expected = scan_convert(lane, plan.words);
    return plan;
}

PassPlan case_pass_plan(const tb::Options& options, const std::string& name, int pass, int lane, uint32_t layer_map) {
    const tb::LoadedCase loaded = tb::load_case(options, name);
    return make_pass(name + " pass " + std::to_string(pass), lane, loaded.slot, tb::case_pass(loaded, pass),
                     layer_map);
}

// Keeps the probes inside the lane window and checks them in the model.
void add_probes(PassPlan& plan, const std::vector<MaskProbe>& probes) {
    const Plane<uint8_t>& mask = plan.expected.mask;
    for (const MaskProbe& probe : probes) {
        if (!mask.contains(probe.y, probe.x)) continue;
        const uint8_t bits = mask(probe.y, probe.x) & 0xF;
        if (bits != probe.bits)
            plan.notes.push_back("model gives " + tb::hex(bits) + " at " + probe.what + ", worked out as " +
                                 tb::hex(probe.bits));
        plan.probes.push_back(probe);
    }
}

// BENCH
struct PassResult {
    std::string name;
    tb::Mismatches mismatches;
    long pixels = 0;
    bool complete = false;
    int dense_pulses = 0;
    long afull_clocks = 0;  // clocks with in_afull high while the pass was read out
    std::string held;       // wait and pulse of every held band
};

struct FeedWord {
    uint8_t kind;
    uint32_t data;
    int pass;
    Hold hold;
};

template <typename Model>
std::vector<PassResult> run_scan(const RunPlan& plan, int lane, uint64_t seed, bool plant_expected) {
    VerilatedContext context;
    context.fatalOnError(false);
    Model dut(&context);

    std::vector<PassResult> results(plan.passes.size());
    std::vector<std::vector<uint8_t>> expected(plan.passes.size());
    std::vector<std::map<size_t, MaskProbe>> probes(plan.passes.size());     // by pixel index
    for (size_t p = 0; p < plan.passes.size(); ++p) {
        results[p].name = plan.name + " lane " + std::to_string(lane) + ": " + plan.passes[p].label;
        for (const std::string& note : plan.passes[p].notes) results[p].mismatches.note(note);
        if (!plan.passes[p].probes.empty())
            results[p].held += "; " + std::to_string(plan.passes[p].probes.size()) + " pixels worked out by hand";
        const Plane<uint8_t>& mask = plan.passes[p].expected.mask;
        for (int row = mask.first_row(); row < mask.end_row(); ++row)
            for (int column = 0; column < mask.columns(); ++column) {
                uint8_t code = mask.row_data(row)[column] & 0xF;
                if (column == 0) code |= 16;
                if (column == 0 && row == mask.first_row()) code |= 32;
                expected[p].push_back(code);
            }
        for (const MaskProbe& probe : plan.passes[p].probes)
            probes[p][static_cast<size_t>(probe.y - mask.first_row()) * mask.columns() +
                      static_cast<size_t>(probe.x - mask.first_column())] = probe;
    }
    if (plant_expected && !expected.empty() && expected[0].size() > 1000) expected[0][1000] ^= 1;

    // FEED
    std::vector<FeedWord> feed;
    std::vector<size_t> first_word(plan.passes.size() + 1, 0);
    std::vector<size_t> band0_words(plan.passes.size(), 0);    // words up to band start 1
    for (size_t p = 0; p < plan.passes.size(); ++p) {
        first_word[p] = feed.size();
        for (const BusWord& word : plan.passes[p].words) {
            FeedWord entry{word.kind, word.data, static_cast<int>(p), Hold{}};
            if (word.kind == kBandStart)
                for (const Hold& hold : plan.passes[p].holds)
                    if (hold.band == static_cast<int>(word.data & 0xFFFF)) entry.hold = hold;
            if (word.kind == kBandStart && (word.data & 0xFFFF) == 1) band0_words[p] = feed.size() - first_word[p];
            feed.push_back(entry);
        }
    }
    first_word[plan.passes.size()] = feed.size();

    tb::Bursts gaps(seed * 7 + 1, plan.gap_start, plan.gap_stop);
    tb::Bursts stalls(seed * 7 + 2, plan.stall_start, plan.stall_stop);

    dut.clk = 0;
    dut.rst = 1;
    dut.in_valid = 0;
    dut.advance_ok = 0;
    for (int k = 0; k < 8; ++k) tb::rising_edge(dut);
    dut.rst = 0;

    // STATE
    size_t next_word = 0;
    std::deque<bool> afull_history(kBusLag, true);
    long hold_until = -1;             // clock at which a held word may go
    int current = 0;                  // pass being compared
    size_t index = 0;                 // next pixel of that pass
    long idle = 0;
    long clock = 0;
    long advance_gap = 0;             // advance_ok clocks since the last pixel
    std::vector<int> pending_dense;   // band indices pulsed since the last band start
    std::vector<long> band_end_clock; // clock of the last pixel of each band of the current pass
    bool flushed = plan.flush_at < 0;
    bool first_after_reset = false;
    long tail = 0;
    long stall_left = 0;              // advance_ok held low for the last band
    int stalled_pass = -1;

    auto pass_geometry = [&](int p) { return plan.passes[p].expected.pass.geometry(); };

    while (true) {
        // FLUSH
        if (!flushed && clock == plan.flush_at) {
            flushed = true;
            results[0].complete = true;
            results[0].name += " (reset after " + std::to_string(index) + " pixels)";
            // Words offered during the reset must be dropped. From the first clock
            // edge in reset on, in_afull must be high and no pixel may leave.
            Random junk(seed);
            dut.rst = 1;
            for (int k = 0; k < 6; ++k) {
                dut.in_valid = 1;
                dut.in_kind = static_cast<uint8_t>(junk.below(4));
                dut.in_data = static_cast<uint32_t>(junk.next());
                dut.advance_ok = junk.below(2);
                tb::settle(dut);
                if (k > 0 && !dut.in_afull) results[1].mismatches.note("in_afull low during reset");
                if (k > 0 && dut.mask_valid) results[1].mismatches.note("mask_valid during reset");
                tb::rising_edge(dut);
            }
            dut.rst = 0;
            clock += 6;
            // the dispatcher restarts with the next pass from its first word, in
            // the first clock after the reset
            next_word = 0;
            while (next_word < feed.size() && feed[next_word].pass == 0) ++next_word;
            std::fill(afull_history.begin(), afull_history.end(), false);
            first_after_reset = true;
            hold_until = -1;
            current = 1;
            index = 0;
            idle = 0;
            advance_gap = 0;
            pending_dense.clear();
            band_end_clock.clear();
        }

        // BUS
        bool send = false;
        const bool afull_seen = afull_history.front();
        if (next_word < feed.size() && !afull_seen && (!gaps.next() || first_after_reset)) {
            const FeedWord& word = feed[next_word];
            if (word.hold.band >= 0 && word.pass == current) {
                const int waited = word.hold.after_band;
                if (hold_until < 0 && waited < static_cast<int>(band_end_clock.size()))
                    hold_until = band_end_clock[waited] + word.hold.delay;
                send = hold_until >= 0 && clock >= hold_until;
            } else {
                send = word.hold.band < 0 || word.pass < current;
            }
        }
        first_after_reset = false;
        dut.in_valid = send;
        if (send) {
            dut.in_kind = feed[next_word].kind;
            dut.in_data = feed[next_word].data;
            ++next_word;
            hold_until = -1;
        }

        if (current < static_cast<int>(results.size()) && current != stalled_pass &&
            plan.passes[current].stall_last_band > 0) {
            const Geometry geometry = pass_geometry(current);
            const size_t last_band = static_cast<size_t>(geometry.bands() - 1) * kBandRows * geometry.window_width();
            if (index == last_band) {
                stall_left = plan.passes[current].stall_last_band;
                stalled_pass = current;
            }
        }
        bool advance = !stalls.next();
        if (stall_left > 0) {
            advance = false;
            --stall_left;
        }
        dut.advance_ok = advance;
        tb::settle(dut);

        // MASK PORT
        if (dut.in_afull && current < static_cast<int>(results.size())) ++results[current].afull_clocks;
        if (dut.dense) {
            if (current < static_cast<int>(results.size())) ++results[current].dense_pulses;
            pending_dense.push_back(dut.dense_band);
        }
        if (dut.mask_valid && !advance && current < static_cast<int>(results.size()))
            results[current].mismatches.note("mask_valid with advance_ok low at clock " + std::to_string(clock));

        if (dut.mask_valid) {
            idle = 0;
            if (current >= static_cast<int>(results.size())) {
                if (!results.empty()) results.back().mismatches.note("pixel after the last expected one");
            } else {
                PassResult& result = results[current];
                const PassPlan& pass = plan.passes[current];
                const Geometry geometry = pass_geometry(current);
                const int columns = geometry.window_width();
                const int row = static_cast<int>(index / columns) - kHalo;
                const int column = static_cast<int>(index % columns);
                const uint8_t got = static_cast<uint8_t>(dut.mask_inside | dut.mask_edge << 1 | dut.mask_layer << 2 |
                                                         dut.mask_group << 3 | dut.mask_row_start << 4 |
                                                         dut.mask_pass_start << 5);
                if (got != expected[current][index])
                    result.mismatches.note("pixel (" + std::to_string(geometry.window_start(lane) + column) + ", " +
                                           std::to_string(row) + ") {pass, row, group, layer, edge, inside} " +
                                           tb::hex(got) + " expected " + tb::hex(expected[current][index]));
                const auto probe = probes[current].find(index);
                if (probe != probes[current].end() && (got & 0xF) != probe->second.bits)
                    result.mismatches.note(tb::hex(got & 0xF) + " at " + probe->second.what + ", worked out as " +
                                           tb::hex(probe->second.bits));

                // pass values stay put for the whole pass
                const PassInfo& info = pass.expected.pass;
                if (dut.pass_length != static_cast<unsigned>(info.length) ||
                    dut.pass_width64 != static_cast<unsigned>(info.width / 64) ||
                    dut.pass_bank != static_cast<unsigned>(info.bank) ||
                    dut.pass_two_sets != static_cast<unsigned>(info.two_sets) ||
                    dut.pass_slot != static_cast<unsigned>(info.slot) || dut.pass_cv != packed_kernel(info.cv) ||
                    dut.pass_ch != packed_kernel(info.ch) || dut.pass_number != static_cast<unsigned>(info.pass))
                    result.mismatches.note("pass values differ at pixel (" +
                                           std::to_string(geometry.window_start(lane) + column) + ", " +
                                           std::to_string(row) + ")");

                // DENSE RULE
                const long band_pixels = static_cast<long>(kBandRows) * columns;
                const int band = static_cast<int>(index / band_pixels);
                const long within = static_cast<long>(index % band_pixels);
                if (within == 0 && band > 0) {
                    const int slack = band_slack(geometry.lane_width());
                    const long gap = advance_gap;
                    const bool must = plan.exact_dense ? gap - kReadoutLatency > slack : gap > slack + kDenseMargin;
                    const bool must_not =
                        plan.exact_dense ? gap - kReadoutLatency <= slack : gap + kDenseMargin <= slack;
                    bool wrong_band = false;
                    for (int pulsed : pending_dense) wrong_band |= pulsed != band;
                    const std::string where = "band " + std::to_string(band) + " waited " + std::to_string(gap) +
                                              " clocks against a slack of " + std::to_string(slack);
                    for (const Hold& hold : pass.holds)
                        if (hold.band == band + 1)
                            result.held += "; band " + std::to_string(band) + " waited " + std::to_string(gap) +
                                           (pending_dense.empty() ? ", no pulse" : ", pulse");
                    if (wrong_band || pending_dense.size() > 1)
                        result.mismatches.note(where + ", dense pulses for other bands or more than one");
                    else if (must && pending_dense.empty())
                        result.mismatches.note(where + ", no dense pulse");
                    else if (must_not && !pending_dense.empty())
                        result.mismatches.note(where + ", dense pulse");
                    pending_dense.clear();
                } else if (within == 0 && !pending_dense.empty()) {
                    result.mismatches.note("dense pulse before band 0 of the pass");
                    pending_dense.clear();
                } else if (!pending_dense.empty() && within < band_pixels - 4 &&
                           index + 4 < expected[current].size()) {
                    result.mismatches.note("dense pulse inside band " + std::to_string(band));
                    pending_dense.clear();
                }
                advance_gap = 0;

                ++result.pixels;
                ++index;
                if (within == band_pixels - 1 || index == expected[current].size())
                    band_end_clock.push_back(clock);
                if (index == expected[current].size() && pass.stall_last_band > 0 &&
                    current + 1 < static_cast<int>(results.size())) {
                    // the next pass must have had its band 0 while this one was read out
                    const size_t sent = next_word > first_word[current + 1] ? next_word - first_word[current + 1] : 0;
                    result.held += "; " + std::to_string(std::min(sent, band0_words[current + 1])) + " of " +
                                   std::to_string(band0_words[current + 1]) +
                                   " words of the next band 0 sent before the last pixel";
                    if (sent < band0_words[current + 1])
                        result.mismatches.note("next pass band 0 not sent during the readout, " +
                                               std::to_string(sent) + " of " +
                                               std::to_string(band0_words[current + 1]) + " words");
                }
                if (index == expected[current].size()) {
                    result.complete = true;
                    ++current;
                    index = 0;
                    band_end_clock.clear();
                }
            }
        } else {
            if (advance) ++advance_gap;
            ++idle;
        }

        tb::rising_edge(dut);
        afull_history.push_back(dut.in_afull);
        afull_history.pop_front();
        ++clock;

        if (current >= static_cast<int>(results.size())) {
            if (++tail > kTailClocks) break;
        } else if (idle > kIdleLimit) {
            const Geometry geometry = pass_geometry(current);
            results[current].mismatches.note("no pixel for " + std::to_string(kIdleLimit) + " clocks at row " +
                                             std::to_string(static_cast<long>(index) / geometry.window_width() -
                                                            kHalo));
            break;
        }
    }
    if (context.gotError() && !results.empty()) results.back().mismatches.note("simulation reported an error");
    tb::save_coverage(context);
    return results;
}

// RUNS
// A wire 10 wide that jogs 20 pixels sideways at 45 degrees, to the right or to the left.
Polygon jog(int x, int top, bool right) {
    const int step = right ? 20 : -20;
    return Polygon{1, {{x, top}, {x + 10, top}, {x + 10, top + 40}, {x + 10 + step, top + 60},
                       {x + 10 + step, top + 100}, {x + step, top + 100}, {x + step, top + 60}, {x, top + 40}}};
}

// Both orientations in every lane and across every lane boundary, each kind in
// its own rows so that no two overlap at S = 576.
std::vector<Polygon> jog_polygons(int width) {
    std::vector<Polygon> polygons;
    const int lane_width = width / kLanes;
    for (int lane = 0; lane < kLanes; ++lane) {
        const int x = lane * lane_width;
        polygons.push_back(jog(x + 4, -30, true));
        polygons.push_back(jog(x + lane_width / 2 + 24, -30, false));
        polygons.push_back(jog(x - 5, 80, true));
        polygons.push_back(jog(x + 12, 190, false));
    }
    return polygons;
}

std::vector<Polygon> group_polygons(int width) {
    std::vector<Polygon> polygons;
    const int lane_width = width / kLanes;
    for (int lane = 0; lane < kLanes; ++lane) {
        const int x = lane * lane_width;
        polygons.push_back(tb::rectangle(0, x - 20, -20, x + 20, 20));
        polygons.push_back(tb::rectangle(1, x + 30, -10, x + 60, 40));
        polygons.push_back(tb::rectangle(3, x + 40, 0, x + 70, 50));        // overlaps tag 1
        polygons.push_back(tb::rectangle(2, x + 5, 30, x + 25, 60));
        polygons.push_back(Polygon{3, {{x - 10, 62}, {x + 10, 62}, {x + 30, 82}, {x + 10, 102}, {x - 10, 82}}});
    }
    return polygons;
}

// EDGE GROUPS
// Tags by role, so that the same image can be drawn under two layer maps.
struct GroupTags {
    int one = 1;          // group 1
    int one_more = 3;     // group 1
    int zero = 0;         // group 0
    int zero_more = 2;    // group 0
    int off = 4;          // disabled
    uint32_t layer_map = 0x001AFFEF;
};

const GroupTags kGroupTags{1, 3, 0, 2, 4, 0x001AFFEF};
const GroupTags kSwappedTags{0, 2, 1, 3, 5, 0x0005FFDF};

struct Sketch {
    std::vector<Polygon> polygons;
    std::vector<MaskProbe> probes;

    void probe(int x, int y, bool inside, bool edge, bool layer, bool group, const std::string& what) {
        const uint8_t bits = static_cast<uint8_t>((inside ? kInsideBit : 0) | (edge ? kEdgeBit : 0) |
                                                  (layer ? kLayerBit : 0) | (group ? kGroupBit : 0));
        probes.push_back(MaskProbe{x, y, bits, what + " (" + std::to_string(x) + ", " + std::to_string(y) + ")"});
    }
};

// Parallelograms 10 rows high with 45-degree sides, leaning right (each row one
// column further right) or left.
Polygon leaning_right(int tag, int x, int y, int width) {
    return Polygon{tag, {{x, y}, {x + width, y}, {x + width + 10, y + 10}, {x + 10, y + 10}}};
}

Polygon leaning_left(int tag, int x, int y, int width) {
    return Polygon{tag, {{x + 10, y}, {x + 10 + width, y}, {x + width, y + 10}, {x, y + 10}}};
}

// Every feature of one lane, 26 columns apart from column iW + 8, in three
// rows of features from rows 4, 24 and 44. A diagonal step crosses row r at
// pixel t, so a right-leaning side from (x, y) crosses row y + k at x + k, and a
// left-leaning side from (x + 10, y) at x + 9 - k.
Sketch edge_group_sketch(int lane_width, int lane, const GroupTags& tags) {
    Sketch sketch;
    const int left = lane * lane_width + 8;
    auto column = [&](int j) { return left + 26 * j; };

    // single diagonals of each group, both leanings
    for (int group = 1; group >= 0; --group) {
        const int tag = group ? tags.one : tags.zero;
        const std::string name = "group " + std::to_string(group);
        int x = column(group ? 0 : 2), y = 4;
        sketch.polygons.push_back(leaning_right(tag, x, y, 4));
        for (int k = 0; k < 10; ++k) {
            sketch.probe(x + k, y + k, true, true, group, group, name + " left side leaning right");
            sketch.probe(x + 4 + k, y + k, false, true, false, group, name + " right side leaning right");
            sketch.probe(x + 2 + k, y + k, true, false, group, false, name + " inside leaning right");
        }
        x = column(group ? 1 : 3);
        sketch.polygons.push_back(leaning_left(tag, x, y, 4));
        for (int k = 0; k < 10; ++k) {
            sketch.probe(x + 9 - k, y + k, true, true, group, group, name + " left side leaning left");
            sketch.probe(x + 13 - k, y + k, false, true, false, group, name + " right side leaning left");
        }
    }

    // acute vertex of a group 1 right triangle: vertical and diagonal sides
    // cross one row at one column, so parity and layer toggle twice there
    {
        const int x = column(4), y = 4;
        sketch.polygons.push_back(Polygon{tags.one, {{x, y}, {x + 10, y + 10}, {x, y + 10}}});
        sketch.probe(x, y, false, true, false, true, "acute vertex at the top, group 1");
        for (int k = 1; k < 10; ++k) {
            sketch.probe(x + k, y + k, false, true, false, true, "hypotenuse, group 1");
            sketch.probe(x, y + k, true, false, true, false, "left side, group 1");
        }
    }
    {
        const int x = column(5), y = 4;
        sketch.polygons.push_back(Polygon{tags.one_more, {{x, y}, {x + 10, y}, {x, y + 10}}});
        sketch.probe(x, y + 9, false, true, false, true, "acute vertex at the bottom, group 1");
        for (int k = 0; k < 9; ++k) {
            sketch.probe(x + 9 - k, y + k, false, true, false, true, "hypotenuse leaning left, group 1");
            sketch.probe(x, y + k, true, false, true, false, "left side, group 1");
        }
    }
    {
        const int x = column(6), y = 4;
        sketch.polygons.push_back(Polygon{tags.zero, {{x, y}, {x + 10, y + 10}, {x, y + 10}}});
        sketch.probe(x, y, false, true, false, false, "acute vertex at the top, group 0");
    }

    // a group 0 and a group 1 triangle on one diagonal: the edge marks cancel,
    // the layer changes, inside stays set
    {
        const int x = column(7), y = 4;
        sketch.polygons.push_back(Polygon{tags.zero, {{x, y}, {x + 10, y + 10}, {x, y + 10}}});
        sketch.polygons.push_back(Polygon{tags.one, {{x, y}, {x + 10, y}, {x + 10, y + 10}}});
        for (int k = 0; k < 10; ++k) {
            sketch.probe(x + k, y + k, true, false, true, false, "shared diagonal leaning right");
            if (k > 0) sketch.probe(x + k - 1, y + k, true, false, false, false, "left of the shared diagonal");
        }
    }
    {
        const int x = column(8), y = 4;
        sketch.polygons.push_back(Polygon{tags.zero_more, {{x, y}, {x + 10, y}, {x, y + 10}}});
        sketch.polygons.push_back(Polygon{tags.one_more, {{x + 10, y}, {x + 10, y + 10}, {x, y + 10}}});
        for (int k = 0; k < 10; ++k) {
            sketch.probe(x + 9 - k, y + k, true, false, true, false, "shared diagonal leaning left");
            if (k < 9) sketch.probe(x + 8 - k, y + k, true, false, false, false, "left of the shared diagonal");
        }
    }

    // two triangles of one group on one diagonal
    for (int group = 0; group < 2; ++group) {
        const int x = column(group), y = 24;
        const int first = group ? tags.one : tags.zero, second = group ? tags.one_more : tags.zero_more;
        sketch.polygons.push_back(Polygon{first, {{x, y}, {x + 10, y + 10}, {x, y + 10}}});
        sketch.polygons.push_back(Polygon{second, {{x, y}, {x + 10, y}, {x + 10, y + 10}}});
        for (int k = 0; k < 10; ++k)
            sketch.probe(x + k, y + k, true, false, group, false,
                         "diagonal shared in group " + std::to_string(group));
    }

    // crossing diagonals through the centre of (x + 5, y + 5), and of the right
    // sides through (x + 9, y + 6)
    const int crossing_tags[3][2] = {{tags.zero, tags.zero_more}, {tags.one, tags.one_more}, {tags.zero, tags.one}};
    for (int k = 0; k < 3; ++k) {
        const int x = column(2 + k), y = 24;
        const bool right_group = k > 0, both = k == 1;
        sketch.polygons.push_back(leaning_right(crossing_tags[k][0], x, y, 3));
        sketch.polygons.push_back(leaning_left(crossing_tags[k][1], x + 1, y, 5));
        const std::string name = k == 0 ? "group 0 crossing" : k == 1 ? "group 1 crossing" : "group 0 and 1 crossing";
        sketch.probe(x + 5, y + 5, false, false, k == 2, false, name + ", left sides");
        sketch.probe(x + 9, y + 6, false, false, false, false, name + ", right sides");
        sketch.probe(x + 8, y + 5, true, true, right_group, both, name + ", right side leaning right");
        sketch.probe(x + 10, y + 5, false, true, false, right_group, name + ", right side leaning left");
    }

    // a group 1 diamond, and a piece of a disabled tag
    {
        const int x = column(5), y = 24;
        sketch.polygons.push_back(Polygon{tags.one_more, {{x + 5, y}, {x + 10, y + 5}, {x + 5, y + 10}, {x, y + 5}}});
        sketch.probe(x + 4, y, true, true, true, true, "diamond top left");
        sketch.probe(x + 5, y, false, true, false, true, "diamond top right");
    }
    {
        const int x = column(6), y = 24;
        sketch.polygons.push_back(leaning_right(tags.off, x, y, 4));
        for (int k = 0; k < 10; ++k) sketch.probe(x + k, y + k, false, false, false, false, "disabled tag");
    }

    // a diagonal that starts on the right side of a rectangle of the other group
    {
        const int x = column(0), y = 44;
        sketch.polygons.push_back(tb::rectangle(tags.zero, x, y, x + 5, y + 10));
        sketch.polygons.push_back(leaning_right(tags.one, x + 5, y, 4));
        sketch.probe(x + 5, y, true, true, true, true, "group 1 diagonal on a group 0 side");
        sketch.probe(x + 4, y, true, false, false, false, "group 0 rectangle");
    }
    {
        const int x = column(1), y = 44;
        sketch.polygons.push_back(tb::rectangle(tags.one, x, y, x + 5, y + 10));
        sketch.polygons.push_back(leaning_right(tags.zero, x + 5, y, 4));
        sketch.probe(x + 5, y, true, true, false, false, "group 0 diagonal on a group 1 side");
        sketch.probe(x + 4, y, true, false, true, false, "group 1 rectangle");
    }
    return sketch;
}

PassPlan edge_group_pass(const std::string& label, int lane, int width, const GroupTags& tags, bool two_sets,
                         int bank) {
    PassInfo pass;
    pass.width = width;
    pass.length = 70;
    pass.two_sets = two_sets;
    pass.bank = bank;
    std::vector<Polygon> polygons;
    std::vector<MaskProbe> probes;
    for (int k = 0; k < kLanes; ++k) {
        Sketch sketch = edge_group_sketch(width / kLanes, k, tags);
        polygons.insert(polygons.end(), sketch.polygons.begin(), sketch.polygons.end());
        probes.insert(probes.end(), sketch.probes.begin(), sketch.probes.end());
    }
    PassPlan plan = make_pass(label, lane, tb::polygon_slot(pass.geometry(), polygons), pass, tags.layer_map);
    add_probes(plan, probes);
    return plan;
}

std::vector<RunPlan> scan_runs(const tb::Options& options, int lane) {
    std::vector<RunPlan> runs;
    auto add_case = [&](RunPlan& run, const std::string& name, int pass) {
        run.passes.push_back(case_pass_plan(options, name, pass, lane, run.layer_map));
    };

    RunPlan lines{"line and space"};
    lines.gap_start = 0.05, lines.gap_stop = 0.3, lines.stall_start = 0.02, lines.stall_stop = 0.2;
    add_case(lines, "lines_v_2048", 0);
    add_case(lines, "lines_h_2048", 1);
    add_case(lines, "lines_v_576", 0);
    add_case(lines, "lines_h_576", 0);
    add_case(lines, "lines_v_1024", 3);
    runs.push_back(lines);

    RunPlan contacts{"contacts"};
    contacts.gap_start = 0.3, contacts.gap_stop = 0.3, contacts.stall_start = 0.001, contacts.stall_stop = 0.002;
    add_case(contacts, "contacts_576", 0);
    add_case(contacts, "contacts_2048", 0);
    add_case(contacts, "contacts_1024", 1);
    add_case(contacts, "lane_order_2048", 0);
    runs.push_back(contacts);

    RunPlan diagonal{"45-degree lines and jogs"};
    diagonal.stall_start = 0.05, diagonal.stall_stop = 0.05;
    add_case(diagonal, "diagonal_2048", 0);
    add_case(diagonal, "diagonal_lines_2048", 0);
    add_case(diagonal, "diagonal_576", 1);
    add_case(diagonal, "diagonal_1024", 0);
    for (int width : {2048, 576, 1024}) {
        PassInfo pass;
        pass.width = width;
        pass.length = 230;
        pass.pass = width / 64;
        diagonal.passes.push_back(make_pass("jogs at S = " + std::to_string(width), lane,
                                            tb::polygon_slot(pass.geometry(), jog_polygons(width)), pass,
                                            diagonal.layer_map));
    }
    runs.push_back(diagonal);

    RunPlan outside{"edges outside the window"};
    outside.gap_start = 0.01, outside.gap_stop = 0.5, outside.stall_start = 0.01, outside.stall_stop = 0.1;
    add_case(outside, "unclipped_wires_2048", 0);
    add_case(outside, "open_outlines_2048", 0);
    add_case(outside, "zone_edges_576", 0);
    add_case(outside, "zone_edges_2048", 1);
    add_case(outside, "unclipped_rail_1024", 0);
    {
        PassInfo pass;
        pass.width = 2048;
        pass.length = 230;
        pass.bank = 1;
        pass.slot = 1;
        outside.passes.push_back(make_pass("jogs unclipped in zone 15", lane,
                                           tb::polygon_slot(pass.geometry(), jog_polygons(2048), false), pass,
                                           outside.layer_map));
    }
    runs.push_back(outside);

    RunPlan layers{"layers"};
    layers.layer_map = 0x0024FFF7;
    layers.stall_start = 0.01, layers.stall_stop = 0.1;
    add_case(layers, "layers_2048", 0);
    add_case(layers, "layers_2048", 1);
    runs.push_back(layers);

    RunPlan groups{"layer groups"};
    groups.layer_map = 0x000A00F7;    // tag 3 disabled but in group 1, tag 1 in group 1
    groups.gap_start = 0.1, groups.gap_stop = 0.1;
    for (int width : {576, 2048}) {
        PassInfo pass;
        pass.width = width;
        pass.length = 70;
        groups.passes.push_back(make_pass("groups at S = " + std::to_string(width), lane,
                                          tb::polygon_slot(pass.geometry(), group_polygons(width)), pass,
                                          groups.layer_map));
    }
    runs.push_back(groups);

    RunPlan all_groups{"both layer groups"};
    all_groups.layer_map = 0x000AFFFF;
    {
        PassInfo pass;
        pass.width = 1024;
        pass.length = 70;
        all_groups.passes.push_back(make_pass("groups at S = 1024", lane,
                                              tb::polygon_slot(pass.geometry(), group_polygons(1024)), pass,
                                              all_groups.layer_map));
    }
    runs.push_back(all_groups);

    // The same image under two layer maps, with the tags of the two groups
    // swapped, then once more with two sets.
    RunPlan edge_groups{"edge groups"};
    edge_groups.gap_start = 0.05, edge_groups.gap_stop = 0.3, edge_groups.stall_start = 0.02;
    edge_groups.stall_stop = 0.2;
    edge_groups.passes.push_back(edge_group_pass("features at S = 2048, two sets", lane, 2048, kGroupTags, true, 0));
    edge_groups.passes.push_back(
        edge_group_pass("the same with the tags of the groups swapped, one set", lane, 2048, kSwappedTags, false, 1));
    edge_groups.passes.push_back(
        edge_group_pass("the same at S = 1920, two sets, bank 1", lane, 1920, kGroupTags, true, 1));
    runs.push_back(edge_groups);

    // Each pass carries its own layer map in P7. The readout stops for 20,000
    // clocks at the last band of each pass, so that the next pass is drawn with
    // its own map while this one is still read out.
    RunPlan maps{"layer map per pass"};
    maps.gap_start = 0.05, maps.gap_stop = 0.3;
    {
        const uint32_t layer_maps[] = {0x00C3FF7F, 0x003CFFFE, 0x0000FFFF, 0x00FF00FF, 0xFF000F0F};
        const int widths[] = {1024, 1024, 576, 2048, 1344};
        for (int k = 0; k < 5; ++k) {
            PassInfo pass;
            pass.width = widths[k];
            pass.length = 45 + 11 * k;
            pass.pass = 100 + k;
            pass.bank = k % 2;
            pass.two_sets = k % 2 == 1;
            pass.slot = k / 3;
            const uint64_t seed = options.seed * 100 + 70 + static_cast<uint64_t>(k < 2 ? 0 : k);
            const std::vector<Polygon> polygons = tb::random_polygons(pass.geometry(), seed, 600);
            maps.passes.push_back(make_pass("layer map " + tb::hex(layer_maps[k]) +
                                                (pass.two_sets ? ", two sets" : "") + ", seed " + std::to_string(seed),
                                            lane, tb::polygon_slot(pass.geometry(), polygons), pass, layer_maps[k]));
        }
        maps.passes.insert(maps.passes.begin() + 3,
                           edge_group_pass("edge group features, tags swapped", lane, 2048, kSwappedTags, true, 0));
        for (size_t p = 0; p + 1 < maps.passes.size(); ++p) maps.passes[p].stall_last_band = 20000;
    }
    runs.push_back(maps);

    // The generated two-set cases with their own layer map, 0x0004FFFF.
    RunPlan two_set_cases{"two-set cases"};
    two_set_cases.layer_map = 0x0004FFFF;
    two_set_cases.gap_start = 0.05, two_set_cases.gap_stop = 0.3;
    two_set_cases.stall_start = 0.01, two_set_cases.stall_stop = 0.1;
    add_case(two_set_cases, "two_sets_2048", 0);
    add_case(two_set_cases, "comb_limit_two_sets_2048", 1);
    add_case(two_set_cases, "two_sets_2048", 1);
    runs.push_back(two_set_cases);

    RunPlan empty{"empty bands"};
    empty.gap_start = 0.2, empty.gap_stop = 0.2, empty.stall_start = 0.01, empty.stall_stop = 0.05;
    add_case(empty, "empty_full_2048", 0);
    add_case(empty, "short_stripe_576", 0);
    add_case(empty, "format_error_1_576", 0);
    add_case(empty, "bank1_1024", 0);
    runs.push_back(empty);

    RunPlan dense{"dense bands"};
    add_case(dense, "comb_limit_2048", 0);
    add_case(dense, "rail_fingers_576", 0);
    add_case(dense, "comb_limit_1024", 0);
    add_case(dense, "rail_fingers_2048", 0);
    runs.push_back(dense);

    // Band b closes only when the start word of band b + 1 arrives, so holding
    // that word sets the wait for band b close to the delay.
    RunPlan threshold{"dense threshold"};
    threshold.exact_dense = true;
    {
        PassPlan wide = case_pass_plan(options, "empty_full_2048", 0, lane, threshold.layer_map);
        const int slack = band_slack(256);
        const int delays[] = {slack - 48, slack + 32, slack - 5, slack - 4, 0};
        for (int k = 0; k < 5; ++k) wide.holds.push_back(Hold{3 + k, 1 + k, delays[k]});
        wide.label += ", bands held near the slack";
        threshold.passes.push_back(wide);
        PassPlan narrow = case_pass_plan(options, "lines_v_1024", 1, lane, threshold.layer_map);
        narrow.holds.push_back(Hold{4, 2, 30});
        narrow.label += ", band held past a slack of 0";
        threshold.passes.push_back(narrow);
    }
    runs.push_back(threshold);

    RunPlan random{"random polygons"};
    random.layer_map = 0x00C3FF7F;
    random.gap_start = 0.1, random.gap_stop = 0.4, random.stall_start = 0.05, random.stall_stop = 0.3;
    const int widths[] = {2048, 576, 1344, 1024, 768, 1344};
    for (int k = 0; k < 6; ++k) {
        PassInfo pass;
        pass.width = widths[k];
        pass.length = 60 + 17 * k;
        pass.pass = k;
        pass.bank = k & 1;
        const uint64_t seed = options.seed * 100 + static_cast<uint64_t>(k);
        const bool clip = k != 5;
        const std::vector<Polygon> polygons = tb::random_polygons(pass.geometry(), seed, 900);
        random.passes.push_back(make_pass("seed " + std::to_string(seed) + " at S = " + std::to_string(pass.width) +
                                              (clip ? "" : ", unclipped"),
                                          lane, tb::polygon_slot(pass.geometry(), polygons, clip), pass,
                                          random.layer_map));
    }
    runs.push_back(random);

    RunPlan flush{"flush in mid-pass"};
    flush.flush_at = 20000 + 3000 * lane;
    flush.stall_start = 0.02, flush.stall_stop = 0.2;
    add_case(flush, "contacts_2048", 0);
    add_case(flush, "diagonal_576", 0);
    add_case(flush, "contacts_2048", 1);
    runs.push_back(flush);

    // Band start B closes the last band of a pass, so a pass needs nothing after it.
    RunPlan lone{"single pass with nothing after it"};
    add_case(lone, "contacts_576", 0);
    runs.push_back(lone);

    // L = 65,535 takes the band count, band index and rows of the last band to
    // the top of their range.
    RunPlan longest{"longest stripe"};
    longest.gap_start = 0.05, longest.gap_stop = 0.3, longest.stall_start = 0.01, longest.stall_stop = 0.2;
    {
        PassInfo pass;
        pass.width = 576;
        pass.length = 65535;
        pass.pass = 65535;
        const uint64_t seed = options.seed * 100 + 50;
        const std::vector<Polygon> polygons = tb::random_polygons(pass.geometry(), seed, 4000);
        longest.passes.push_back(make_pass("L = 65,535 at S = 576, seed " + std::to_string(seed), lane,
                                           tb::polygon_slot(pass.geometry(), polygons), pass, longest.layer_map));
        PassInfo after;
        after.width = 1024;
        after.length = 20;
        const std::vector<Polygon> few = tb::random_polygons(after.geometry(), seed + 1, 100);
        longest.passes.push_back(
            make_pass("L = 20 after it", lane, tb::polygon_slot(after.geometry(), few), after, longest.layer_map));
    }
    runs.push_back(longest);

    return runs;
}

template <typename Model>
void run_lane(const tb::Options& options, int lane, tb::Tally& tally) {
    std::vector<RunPlan> runs = scan_runs(options, lane);
    uint64_t seed = options.seed * 1000 + static_cast<uint64_t>(lane) * 100;
    bool plant = options.plant == "expected";
    for (RunPlan& run : runs) {
        ++seed;
        if (!tb::selected(options, run.name)) continue;
        for (PassResult& result : run_scan<Model>(run, lane, seed, plant)) {
            std::string detail = std::to_string(result.pixels) + " pixels";
            if (result.afull_clocks) detail += ", in_afull for " + std::to_string(result.afull_clocks) + " clocks";
            if (result.dense_pulses) detail += ", " + std::to_string(result.dense_pulses) + " dense pulses";
            detail += result.held;
            if (!result.complete) result.mismatches.note("stopped after " + std::to_string(result.pixels) + " pixels");
            tally.record(result.name, result.mismatches.clean(),
                         result.mismatches.clean() ? detail : result.mismatches.summary());
        }
        plant = false;
    }
}

}  // namespace

int main(int argc, char** argv) {
    const tb::Options options = tb::parse_options(argc, argv);
    tb::Tally tally;
    try {
        run_lane<Vscan_lane0>(options, kScanLanes[0], tally);
        run_lane<Vscan_lane3>(options, kScanLanes[1], tally);
        run_lane<Vscan_lane7>(options, kScanLanes[2], tally);
    } catch (const std::exception& error) {
        tally.record("testbench", false, error.what());
    }
    return tally.close();
}
