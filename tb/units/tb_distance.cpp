#include <algorithm>
#include <map>

#include "Vdistance_unit.h"
#include "tb_support.hpp"

using namespace d2db;

namespace {

// Clocks from a mask pixel to the output pixel that it releases, the stage depth
// of the lane's throttle.
constexpr int kDepth = 18;
constexpr int kTailClocks = 200;

// MASKS
// A pixel whose s and g were worked out by hand from the candidate order.
struct Probe {
    int x = 0;
    int y = 0;
    int s = 0;
    int group = 0;
    std::string what;
};

struct MaskPass {
    std::string label;
    int lane = 0;
    int width = 2048;
    int length = 1;
    Plane<uint8_t> mask;          // rows -36 .. L + 35, the lane window
    bool brute_force = false;     // expected values from the search of the whole window
    std::vector<Probe> probes;
    std::vector<std::string> notes;

    Geometry geometry() const { return Geometry{width, length}; }
};

MaskPass blank_pass(const std::string& label, int lane, int width, int length) {
    MaskPass pass;
    pass.label = label;
    pass.lane = lane;
    pass.width = width;
    pass.length = length;
    const Geometry geometry = pass.geometry();
    pass.mask = Plane<uint8_t>(-kHalo, geometry.window_start(lane), length + 2 * kHalo, geometry.window_width());
    return pass;
}

template <typename Rule>
MaskPass drawn_pass(const std::string& label, int lane, int width, int length, Rule rule) {
    MaskPass pass = blank_pass(label, lane, width, length);
    for (int y = pass.mask.first_row(); y < pass.mask.end_row(); ++y)
        for (int x = pass.mask.first_column(); x < pass.mask.end_column(); ++x) pass.mask(y, x) = rule(x, y);
    return pass;
}

// The group bit goes only with the edge bit, as the scan converter sends it.
MaskPass random_pass(const std::string& label, int lane, int width, int length, uint64_t seed, int inside_percent,
                     int edge_percent, int layer_percent, int group_percent = 0) {
    Random random(seed);
    return drawn_pass(label, lane, width, length, [&](int, int) {
        uint8_t pixel = 0;
        if (random.below(100) < inside_percent) pixel |= kInsideBit;
        if (random.below(100) < edge_percent) pixel |= kEdgeBit;
        if (random.below(100) < layer_percent) pixel |= kLayerBit;
        if (random.below(100) < group_percent && (pixel & kEdgeBit)) pixel |= kGroupBit;
        return pixel;
    });
}

MaskPass blob_pass(const std::string& label, int lane, int width, int length, uint64_t seed, int edge_percent = 0) {
    MaskPass pass = blank_pass(label, lane, width, length);
    Random random(seed);
    for (int k = 0; k < 40; ++k) {
        const int x0 = pass.mask.first_column() + random.below(pass.mask.columns());
        const int y0 = pass.mask.first_row() + random.below(pass.mask.rows());
        const int x1 = std::min(pass.mask.end_column(), x0 + random.range(1, 60));
        const int y1 = std::min(pass.mask.end_row(), y0 + random.range(1, 60));
        const uint8_t layer = random.below(3) == 0 ? kLayerBit : 0;
        for (int y = y0; y < y1; ++y)
            for (int x = x0; x < x1; ++x) pass.mask(y, x) ^= kInsideBit | layer;
    }

    // scattered edge pixels of both groups
    for (int y = pass.mask.first_row(); y < pass.mask.end_row() && edge_percent > 0; ++y)
        for (int x = pass.mask.first_column(); x < pass.mask.end_column(); ++x)
            if (random.below(100) < edge_percent) pass.mask(y, x) |= kEdgeBit | (random.below(2) ? kGroupBit : 0);
    return pass;
}

MaskPass polygon_pass(const std::string& label, int lane, int width, int length,
                      const std::vector<Polygon>& polygons) {
    MaskPass pass = blank_pass(label, lane, width, length);
    const Plane<uint8_t> whole = reference_mask(pass.geometry(), polygons, kLayerMapReset);
    for (int y = pass.mask.first_row(); y < pass.mask.end_row(); ++y)
        for (int x = pass.mask.first_column(); x < pass.mask.end_column(); ++x) pass.mask(y, x) = whole(y, x);
    return pass;
}

MaskPass case_mask_pass(const tb::Options& options, const std::string& name, int lane) {
    const tb::LoadedCase loaded = tb::load_case(options, name);
    const PassInfo info = tb::case_pass(loaded, 0);
    const ScanResult scan = scan_convert(lane, lane_words(dispatch(loaded.slot, info).bus, lane));
    MaskPass pass = blank_pass(name + " lane " + std::to_string(lane), lane, info.width, info.length);
    pass.mask = scan.mask;
    return pass;
}

uint16_t pixel_code(int s, int inside, int layer, int group) {
    return static_cast<uint16_t>((s & 0x3FF) | inside << 10 | layer << 11 | group << 12);
}

// The lane's output region, rows -4 .. L + 3 and columns iW - 4 .. (i+1)W + 3.
Plane<DistancePixel> lane_brute_force(const MaskPass& pass) {
    const int lane_width = pass.width / kLanes;
    return distance_brute_force(pass.mask, -kBlurRadius, pass.length + kBlurRadius,
                                pass.lane * lane_width - kBlurRadius, (pass.lane + 1) * lane_width + kBlurRadius);
}

// BENCH
struct PassResult {
    std::string name;
    tb::Mismatches mismatches;
    long pixels = 0;
    bool complete = false;
};

struct RunPlan {
    std::string name;
    std::vector<MaskPass> passes;
    double gap_start = 0.0, gap_stop = 1.0;
    long flush_at = -1;          // input pixel of pass 0 at which a reset drops that pass
};

std::vector<PassResult> run_distance(const RunPlan& plan, uint64_t seed, bool plant_expected) {
    VerilatedContext context;
    context.fatalOnError(false);
    Vdistance_unit dut(&context);

    const size_t count = plan.passes.size();
    std::vector<PassResult> results(count);
    std::vector<std::vector<uint16_t>> expected(count);
    std::vector<std::map<size_t, Probe>> probes(count);      // by output pixel index
    for (size_t p = 0; p < count; ++p) {
        const MaskPass& pass = plan.passes[p];
        results[p].name = plan.name + ": " + pass.label;
        const Plane<DistancePixel> distance =
            pass.brute_force ? lane_brute_force(pass) : lane_distance(pass.mask, pass.lane, pass.width, pass.length);
        for (int y = distance.first_row(); y < distance.end_row(); ++y)
            for (int x = distance.first_column(); x < distance.end_column(); ++x) {
                const DistancePixel& pixel = distance(y, x);
                uint16_t code = pixel_code(pixel.s, pixel.inside, pixel.layer, pixel.group);
                if (x == distance.first_column()) code |= 1 << 13;
                if (x == distance.first_column() && y == distance.first_row()) code |= 1 << 14;
                expected[p].push_back(code);
            }
        if (plant_expected && p == 0) expected[p][expected[p].size() / 2] ^= 1;

        // hand-worked pixels, checked in the model here and in the unit below
        for (const Probe& probe : pass.probes) {
            if (!distance.contains(probe.y, probe.x)) {
                results[p].mismatches.note("probe (" + std::to_string(probe.x) + ", " + std::to_string(probe.y) +
                                           ") outside the lane region");
                continue;
            }
            const DistancePixel& pixel = distance(probe.y, probe.x);
            if (pixel.s != probe.s || pixel.group != probe.group)
                results[p].mismatches.note("model gives s = " + std::to_string(pixel.s) + ", g = " +
                                           std::to_string(pixel.group) + " at " + probe.what);
            const size_t index = static_cast<size_t>(probe.y - distance.first_row()) * distance.columns() +
                                 static_cast<size_t>(probe.x - distance.first_column());
            probes[p][index] = probe;
        }
    }

    tb::Bursts gaps(seed, plan.gap_start, plan.gap_stop);
    dut.clk = 0;
    dut.rst = 1;
    dut.mask_valid = 0;
    for (int k = 0; k < 4; ++k) tb::rising_edge(dut);
    dut.rst = 0;

    size_t in_pass = 0, in_index = 0;
    size_t out_pass = 0, out_index = 0;
    std::vector<bool> history(kDepth + 1, false);      // mask_valid of the last clocks, newest last
    long idle = 0;
    bool flushed = plan.flush_at < 0;
    bool first_after_reset = false;

    auto input_pixels = [&](size_t p) {
        return static_cast<size_t>(plan.passes[p].mask.rows()) * plan.passes[p].mask.columns();
    };

    while (out_pass < count && idle < 100000) {
        // FLUSH
        if (!flushed && in_pass == 0 && static_cast<long>(in_index) == plan.flush_at) {
            flushed = true;
            results[0].complete = true;
            results[0].name += " (reset after " + std::to_string(in_index) + " mask pixels)";
            // pixels offered during the reset must be dropped
            Random junk(seed);
            dut.rst = 1;
            for (int k = 0; k < 4; ++k) {
                dut.mask_valid = 1;
                dut.mask_inside = junk.below(2);
                dut.mask_edge = junk.below(2);
                dut.mask_group = junk.below(2);
                dut.mask_row_start = junk.below(2);
                dut.mask_pass_start = junk.below(2);
                tb::rising_edge(dut);
            }
            dut.rst = 0;
            std::fill(history.begin(), history.end(), false);
            in_pass = out_pass = 1;
            in_index = out_index = 0;
            first_after_reset = true;
            if (out_pass >= count) break;
        }

        // MASK PORT
        bool valid = false;
        if (in_pass < count && (!gaps.next() || first_after_reset)) {
            const MaskPass& pass = plan.passes[in_pass];
            const int columns = pass.mask.columns();
            const int row = static_cast<int>(in_index / columns);
            const int column = static_cast<int>(in_index % columns);
            const uint8_t pixel = pass.mask.row_data(pass.mask.first_row() + row)[column];
            valid = true;
            dut.mask_inside = pixel & 1;
            dut.mask_edge = (pixel >> 1) & 1;
            dut.mask_layer = (pixel >> 2) & 1;
            dut.mask_group = (pixel >> 3) & 1;
            dut.mask_row_start = column == 0;
            dut.mask_pass_start = in_index == 0;
            dut.pass_length = pass.length;
            dut.pass_width64 = pass.width / 64;
            if (++in_index == input_pixels(in_pass)) {
                ++in_pass;
                in_index = 0;
            }
        }
        first_after_reset = false;
        dut.mask_valid = valid;
        history.push_back(valid);
        history.erase(history.begin());
        tb::settle(dut);

        // DISTANCE PORT
        if (dut.dist_valid) {
            idle = 0;
            PassResult& result = results[out_pass];
            const int columns = plan.passes[out_pass].width / kLanes + 2 * kBlurRadius;
            const int row = static_cast<int>(out_index / columns) - kBlurRadius;
            const int column = static_cast<int>(out_index % columns) +
                               plan.passes[out_pass].lane * (columns - 2 * kBlurRadius) - kBlurRadius;
            const uint16_t got = static_cast<uint16_t>(dut.dist_s | dut.dist_inside << 10 | dut.dist_layer << 11 |
                                                       dut.dist_group << 12 | dut.dist_row_start << 13 |
                                                       dut.dist_pass_start << 14);
            const uint16_t want = expected[out_pass][out_index];
            if (got != want)
                result.mismatches.note("pixel (" + std::to_string(column) + ", " + std::to_string(row) +
                                       ") {pass, row, g, layer, inside, s} " + tb::hex(got) + " expected " +
                                       tb::hex(want));
            const auto probe = probes[out_pass].find(out_index);
            if (probe != probes[out_pass].end() &&
                (dut.dist_s != (probe->second.s & 0x3FF) || dut.dist_group != probe->second.group))
                result.mismatches.note("s " + tb::hex(dut.dist_s) + ", g " + std::to_string(dut.dist_group) +
                                       " at " + probe->second.what + ", worked out as s = " +
                                       std::to_string(probe->second.s) + ", g = " +
                                       std::to_string(probe->second.group));
            if (!history.front())
                result.mismatches.note("output at pixel (" + std::to_string(column) + ", " + std::to_string(row) +
                                       ") without a mask pixel " + std::to_string(kDepth) + " clocks before");
            ++result.pixels;
            if (++out_index == expected[out_pass].size()) {
                result.complete = true;
                ++out_pass;
                out_index = 0;
            }
        } else {
            ++idle;
        }
        tb::rising_edge(dut);
    }

    // nothing more may come out
    dut.mask_valid = 0;
    for (int k = 0; k < kTailClocks; ++k) {
        tb::settle(dut);
        if (dut.dist_valid && !results.empty()) results.back().mismatches.note("output pixel after the last expected one");
        tb::rising_edge(dut);
    }
    for (PassResult& result : results)
        if (!result.complete) result.mismatches.note("stopped after " + std::to_string(result.pixels) + " pixels");
    if (context.gotError() && !results.empty()) results.back().mismatches.note("simulation reported an error");
    tb::save_coverage(context);
    return results;
}

// RUNS
// The jog of the design review: pattern at x <= 0 and on columns 1 .. 15 from
// row 16 down. Pixel (32, 0) is at D^2 = 545 from (15, 16).
MaskPass jog_pass(int lane, int width, int length) {
    MaskPass pass = drawn_pass("R1 jog", lane, width, length, [](int x, int y) {
        return static_cast<uint8_t>(x <= 0 || (x <= 15 && y >= 16) ? kInsideBit : 0);
    });
    const DistancePixel pixel = lane_distance(pass.mask, lane, width, length)(0, 32);
    if (pixel.d2 != 545 || pixel.s != -(root_eighths(545) - 4))
        pass.notes.push_back("model gives D^2 = " + std::to_string(pixel.d2) + " at (32, 0)");
    return pass;
}

std::vector<Polygon> diagonal_lines(int width, bool rising) {
    // 6 and 1 pixels wide, along x - y = c or x + y = c
    std::vector<Polygon> polygons;
    for (int x = -20; x + 120 < width + kHalo; x += 90) {
        for (int thickness : {6, 1}) {
            const int start = x + (thickness == 1 ? 40 : 0);
            if (rising)
                polygons.push_back(Polygon{1, {{start + 100, -36}, {start + 100 + thickness, -36},
                                               {start + thickness, 64}, {start, 64}}});
            else
                polygons.push_back(Polygon{1, {{start, -36}, {start + thickness, -36},
                                               {start + thickness + 100, 64}, {start + 100, 64}}});
        }
    }
    return polygons;
}

// EDGE GROUP CASES
// Mask pixels of the constructed cases: outside or inside on layer 0 or 1, and
// edge pixels of group 0 or 1.
constexpr uint8_t kOut0 = 0;
constexpr uint8_t kOut1 = kLayerBit;
constexpr uint8_t kIn0 = kInsideBit;
constexpr uint8_t kIn1 = kInsideBit | kLayerBit;
constexpr uint8_t kEdge0 = kEdgeBit;
constexpr uint8_t kEdge1 = kEdgeBit | kGroupBit;

struct Neighbour {
    int dx = 0;
    int dy = 0;
    uint8_t pixel = 0;
};

// Places p and its candidates, and records the hand-worked s and g of p.
void place(MaskPass& pass, int x, int y, uint8_t own, const std::vector<Neighbour>& neighbours, int s, int group,
           const std::string& what) {
    pass.mask(y, x) = own;
    for (const Neighbour& neighbour : neighbours) pass.mask(y + neighbour.dy, x + neighbour.dx) = neighbour.pixel;
    pass.probes.push_back(Probe{x, y, s, group, what + " at (" + std::to_string(x) + ", " + std::to_string(y) + ")"});
}

void fill(MaskPass& pass, int x0, int y0, int x1, int y1, uint8_t pixel) {
    for (int y = y0; y <= y1; ++y)
        for (int x = x0; x <= x1; ++x) pass.mask(y, x) = pixel;
}

// Equal keys from a b = 0 and a b = 1 candidate, so the order (key, b) alone
// decides g. R(4) = 16, R(9) = 24 and R(25) = 40, and an opposite-class winner
// takes 4 off. Every case sits in its own 20 x 16 cell.
MaskPass tie_pass() {
    MaskPass pass = blank_pass("equal keys", 1, 1024, 40);
    const int left = 128 + 6;
    int cell = 0;
    auto at = [&](int& x, int& y) {
        x = left + 20 * (cell % 7);
        y = 4 + 16 * (cell / 7);
        ++cell;
    };
    auto tie = [&](uint8_t own, const std::vector<Neighbour>& neighbours, int s, int group, const std::string& what) {
        int x, y;
        at(x, y);
        place(pass, x, y, own, neighbours, s, group, what);
    };

    // non-edge winners, p outside on layer 0
    tie(kOut0, {{0, -3, kIn1}, {0, 3, kIn0}}, -20, 0, "b = 1 above, b = 0 below");
    tie(kOut0, {{0, -3, kIn0}, {0, 3, kIn1}}, -20, 0, "b = 0 above, b = 1 below");
    tie(kOut0, {{-3, 0, kIn1}, {3, 0, kIn0}}, -20, 0, "b = 1 left, b = 0 right");
    tie(kOut0, {{-3, 0, kIn0}, {3, 0, kIn1}}, -20, 0, "b = 0 left, b = 1 right");
    tie(kOut0, {{0, -2, kIn1}, {0, 3, kIn0}}, -12, 1, "b = 1 nearer above");
    tie(kOut0, {{3, 4, kIn1}, {-5, 0, kIn0}}, -36, 0, "D^2 = 25, b = 1 below right, b = 0 left");
    tie(kOut0, {{3, 4, kIn0}, {-5, 0, kIn1}}, -36, 0, "D^2 = 25, b = 0 below right, b = 1 left");
    tie(kOut0, {{3, -4, kIn0}, {0, 5, kIn1}}, -36, 0, "D^2 = 25, b = 0 above right, b = 1 below");

    // edge winners
    tie(kOut0, {{0, -3, kEdge1}, {0, 3, kEdge0}}, -24, 0, "edge groups 1 above, 0 below");
    tie(kOut0, {{0, -3, kEdge0}, {0, 3, kEdge1}}, -24, 0, "edge groups 0 above, 1 below");
    tie(kOut0, {{-3, 0, kEdge1}, {3, 0, kEdge0}}, -24, 0, "edge groups 1 left, 0 right");
    tie(kOut0, {{-3, 0, kEdge0}, {3, 0, kEdge1}}, -24, 0, "edge groups 0 left, 1 right");
    tie(kOut0, {{-3, 0, kEdge1}, {0, -3, kEdge0}}, -24, 0, "edge groups 1 left, 0 above");
    tie(kOut0, {{0, -3, kEdge0}, {0, 3, kIn1}}, -20, 1, "edge group 0 and b = 1 of the other class");

    // p of another region: g = layer(p) XOR b
    tie(kOut1, {{0, -3, kIn1}, {0, 3, kIn1}}, -20, 0, "p outside on layer 1, b = 1 both");
    tie(kOut1, {{-3, 0, kIn0}, {3, 0, kIn1}}, -20, 1, "p outside on layer 1, b = 0 left, b = 1 right");

    // p inside a block on layer 1 or 0, with outside candidates
    auto block = [&](uint8_t inside, const std::vector<Neighbour>& neighbours, int s, int group,
                     const std::string& what) {
        int x, y;
        at(x, y);
        fill(pass, x - 7, y - 6, x + 7, y + 6, inside);
        place(pass, x, y, inside, neighbours, s, group, what);
    };
    block(kIn1, {{0, -3, kOut0}, {0, 3, kOut1}}, 20, 1, "p inside on layer 1, b = 0 above, b = 1 below");
    block(kIn1, {{0, -3, kOut1}, {0, 3, kOut0}}, 20, 1, "p inside on layer 1, b = 1 above, b = 0 below");
    block(kIn0, {{-3, 0, kOut1}, {3, 0, kOut1}}, 20, 1, "p inside on layer 0, b = 1 left and right");
    block(kIn1, {{-3, 0, kEdge1}, {0, 3, kEdge0}}, 24, 0, "p inside on layer 1, edge groups 1 left, 0 below");
    return pass;
}

// An edge pixel keeps its own group, with or without candidates.
MaskPass edge_pixel_pass() {
    MaskPass pass = blank_pass("edge pixels keep their own group", 6, 576, 20);
    const int x = 6 * 72 + 6;
    place(pass, x, 2, kEdge1, {}, 0, 1, "lone edge pixel of group 1");
    place(pass, x + 16, 2, kEdge0, {{1, 0, kEdge1}}, 0, 0, "edge group 0 beside edge group 1");
    pass.probes.push_back(Probe{x + 17, 2, 0, 1, "edge group 1 beside edge group 0"});
    place(pass, x + 32, 2, kEdge1, {{0, 1, kIn0}, {0, -1, kIn0}}, 0, 1, "edge group 1 between b = 0 pixels");
    place(pass, x + 48, 2, kEdge0 | kInsideBit | kLayerBit, {{1, 0, kOut1}}, 0, 0,
          "edge group 0 inside on layer 1");
    place(pass, x + 8, 12, kEdge1 | kInsideBit, {{0, -1, kEdge1}, {0, 1, kEdge1}}, 0, 1,
          "edge group 1 inside, between edge pixels of group 1");
    return pass;
}

// Winners at or past the clamp. R(1024) = 256 and R(961) = 248. The cases are
// 80 columns apart so that no window holds two of them.
MaskPass clamp_pass() {
    MaskPass pass = blank_pass("at the clamp", 2, 2048, 110);
    place(pass, 520, 0, kOut0, {{32, 32, kIn1}}, -256, 0, "D^2 = 2,048, b = 1");
    place(pass, 600, 0, kOut0, {{32, 0, kIn1}}, -252, 1, "D^2 = 1,024 of the other class, b = 1");
    place(pass, 680, 0, kOut0, {{32, 0, kEdge1}}, -256, 0, "D^2 = 1,024 to an edge of group 1");
    place(pass, 760, 0, kOut0, {{0, 31, kEdge1}}, -248, 1, "D^2 = 961 to an edge of group 1");

    // inside on layer 1 across the whole window
    fill(pass, 488, 38, 552, 102, kIn1);
    place(pass, 520, 70, kIn1, {}, 256, 0, "no candidate, inside on layer 1");
    fill(pass, 600, 38, 680, 102, kIn1);
    place(pass, 640, 70, kIn1, {{32, 0, kOut0}}, 252, 1, "D^2 = 1,024 of the other class inside, b = 0");
    fill(pass, 708, 38, 772, 102, kIn1);
    place(pass, 740, 70, kIn1, {{0, 32, kEdge1}}, 256, 0, "D^2 = 1,024 to an edge of group 1 inside");
    return pass;
}

std::vector<RunPlan> distance_runs(const tb::Options& options) {
    std::vector<RunPlan> runs;
    const uint64_t seed = options.seed * 1000;

    RunPlan jog{"jog"};
    jog.gap_start = 0.1, jog.gap_stop = 0.3;
    jog.passes.push_back(jog_pass(0, 2048, 64));
    jog.passes.push_back(jog_pass(0, 576, 20));
    runs.push_back(jog);

    RunPlan diagonal{"diagonal lines"};
    diagonal.gap_start = 0.02, diagonal.gap_stop = 0.5;
    diagonal.passes.push_back(polygon_pass("rising, lane 2", 2, 2048, 28, diagonal_lines(2048, true)));
    diagonal.passes.push_back(polygon_pass("falling, lane 5", 5, 2048, 28, diagonal_lines(2048, false)));
    diagonal.passes.push_back(polygon_pass("rising, lane 4 at S = 576", 4, 576, 28, diagonal_lines(576, true)));
    runs.push_back(diagonal);

    RunPlan random{"random masks"};
    random.gap_start = 0.05, random.gap_stop = 0.05;
    random.passes.push_back(random_pass("noise at W = 72", 0, 576, 24, seed + 1, 50, 5, 30));
    random.passes.push_back(random_pass("sparse at W = 128", 5, 1024, 30, seed + 2, 2, 0, 50));
    random.passes.push_back(random_pass("sparse edges at W = 256", 7, 2048, 20, seed + 3, 97, 1, 0));
    random.passes.push_back(blob_pass("blobs at W = 256", 3, 2048, 60, seed + 4));
    random.passes.push_back(blob_pass("blobs at W = 72", 6, 576, 60, seed + 5));
    runs.push_back(random);

    RunPlan more{"random masks, more seeds"};
    more.gap_start = 0.2, more.gap_stop = 0.2;
    {
        Random random(seed + 20);
        const int widths[] = {576, 1024, 1536, 2048};
        for (int k = 0; k < 8; ++k) {
            const int width = widths[k % 4];
            const int length = random.range(1, 40);
            const int inside = random.range(0, 100), edge = random.range(0, 20);
            more.passes.push_back(random_pass("lane " + std::to_string(k) + ", S = " + std::to_string(width) +
                                                  ", L = " + std::to_string(length) + ", " + std::to_string(inside) +
                                                  "% inside, " + std::to_string(edge) + "% edge",
                                              k, width, length, random.next(), inside, edge, 50));
        }
    }
    runs.push_back(more);

    RunPlan uniform{"uniform masks"};
    uniform.passes.push_back(drawn_pass("all inside", 0, 576, 5, [](int, int) { return kInsideBit; }));
    uniform.passes.push_back(drawn_pass("all outside", 1, 576, 5, [](int, int) { return uint8_t{0}; }));
    uniform.passes.push_back(drawn_pass("all inside on layer 1", 7, 1024, 3,
                                        [](int, int) { return static_cast<uint8_t>(kInsideBit | kLayerBit); }));
    uniform.passes.push_back(random_pass("edge pixels everywhere", 2, 1024, 12, seed + 6, 50, 100, 50));
    uniform.passes.push_back(drawn_pass("one edge pixel", 4, 576, 8, [](int x, int y) {
        return static_cast<uint8_t>(x == 4 * 72 + 10 && y == 3 ? kEdgeBit : 0);
    }));
    runs.push_back(uniform);

    RunPlan cases{"scan model masks"};
    cases.gap_start = 0.01, cases.gap_stop = 0.2;
    cases.passes.push_back(case_mask_pass(options, "contacts_2048", 3));
    cases.passes.push_back(case_mask_pass(options, "diagonal_lines_2048", 5));
    cases.passes.push_back(case_mask_pass(options, "layers_2048", 3));
    cases.passes.push_back(case_mask_pass(options, "unclipped_rail_1024", 7));
    cases.passes.push_back(case_mask_pass(options, "short_stripe_576", 0));
    runs.push_back(cases);

    RunPlan two_set_cases{"two-set case masks"};
    two_set_cases.gap_start = 0.01, two_set_cases.gap_stop = 0.2;
    for (int lane : {0, 4})
        two_set_cases.passes.push_back(case_mask_pass(options, "two_sets_2048", lane));
    two_set_cases.passes.push_back(case_mask_pass(options, "comb_limit_two_sets_2048", 6));
    for (MaskPass& pass : two_set_cases.passes) pass.brute_force = true;
    runs.push_back(two_set_cases);

    RunPlan back_to_back{"passes back to back"};
    back_to_back.passes.push_back(random_pass("W = 72, L = 20", 0, 576, 20, seed + 7, 30, 3, 20));
    back_to_back.passes.push_back(jog_pass(0, 2048, 40));
    back_to_back.passes.back().label = "R1 jog, W = 256, L = 40";
    back_to_back.passes.push_back(random_pass("W = 128, L = 1", 4, 1024, 1, seed + 8, 10, 10, 10));
    back_to_back.passes.push_back(blob_pass("W = 256, L = 33", 1, 2048, 33, seed + 9));
    runs.push_back(back_to_back);

    RunPlan groups{"group at equal keys"};
    groups.gap_start = 0.1, groups.gap_stop = 0.3;
    groups.passes.push_back(tie_pass());
    groups.passes.push_back(edge_pixel_pass());
    groups.passes.push_back(clamp_pass());
    for (MaskPass& pass : groups.passes) pass.brute_force = true;
    runs.push_back(groups);

    // Every pixel against the search of its whole window, g included.
    RunPlan search{"group on random masks"};
    search.gap_start = 0.05, search.gap_stop = 0.2;
    search.passes.push_back(random_pass("noise with edge groups at W = 72", 0, 576, 20, seed + 30, 50, 10, 50, 50));
    search.passes.push_back(random_pass("sparse edges at W = 256", 7, 2048, 16, seed + 31, 60, 2, 30, 50));
    search.passes.push_back(random_pass("sparse inside at W = 128", 2, 1024, 24, seed + 32, 3, 1, 50, 70));
    search.passes.push_back(random_pass("edge pixels everywhere", 5, 1024, 10, seed + 33, 50, 100, 50, 50));
    search.passes.push_back(blob_pass("blobs and edges of both groups at W = 256", 3, 2048, 40, seed + 34, 1));
    search.passes.push_back(blob_pass("blobs and edges of both groups at W = 72", 4, 576, 50, seed + 35, 3));
    {
        Random random(seed + 36);
        for (int k = 0; k < 4; ++k) {
            const int lane = random.below(kLanes), width = 576 + 64 * random.below(24), length = random.range(1, 30);
            const int inside = random.range(0, 100), edge = random.range(0, 30), layer = random.range(0, 100);
            search.passes.push_back(random_pass("lane " + std::to_string(lane) + ", S = " + std::to_string(width) +
                                                    ", L = " + std::to_string(length),
                                                lane, width, length, random.next(), inside, edge, layer,
                                                random.range(0, 100)));
        }
    }
    for (MaskPass& pass : search.passes) pass.brute_force = true;
    runs.push_back(search);

    RunPlan flush{"flush in mid-pass"};
    flush.gap_start = 0.1, flush.gap_stop = 0.1;
    flush.flush_at = 30000;
    flush.passes.push_back(blob_pass("blobs", 3, 2048, 60, seed + 10));
    flush.passes.push_back(random_pass("noise after the flush", 3, 1024, 20, seed + 11, 50, 5, 30));
    runs.push_back(flush);

    return runs;
}

}  // namespace

int main(int argc, char** argv) {
    const tb::Options options = tb::parse_options(argc, argv);
    tb::Tally tally;
    try {
        uint64_t seed = options.seed * 77;
        bool plant = options.plant == "expected";
        for (const RunPlan& run : distance_runs(options)) {
            ++seed;
            if (!tb::selected(options, run.name)) continue;
            std::vector<PassResult> results = run_distance(run, seed, plant);
            plant = false;
            for (size_t p = 0; p < results.size(); ++p) {
                for (const std::string& note : run.passes[p].notes) results[p].mismatches.note(note);
                std::string detail = std::to_string(results[p].pixels) + " pixels";
                if (!run.passes[p].probes.empty())
                    detail += ", " + std::to_string(run.passes[p].probes.size()) + " worked out by hand";
                tally.record(results[p].name, results[p].mismatches.clean(),
                             results[p].mismatches.clean() ? detail : results[p].mismatches.summary());
            }
        }
    } catch (const std::exception& error) {
        tally.record("testbench", false, error.what());
    }
    return tally.close();
}
