#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

// EXACT CHECK OF THE TWO PASSES

struct ExactTally {
    long long pixels = 0;
    long long mismatches = 0;
    long long group_mismatches = 0;   // b or g
    long long group_one = 0;
    std::string first;
    std::string first_group;
};

void compare_exact(const std::string& name, const Plane<uint8_t>& mask, int first_row, int end_row, int first_column,
                   int end_column, ExactTally& tally) {
    const Plane<DistancePixel> fast = distance_transform(mask, first_row, end_row, first_column, end_column);
    const Plane<DistancePixel> brute = distance_brute_force(mask, first_row, end_row, first_column, end_column);
    for (int y = first_row; y < end_row; ++y)
        for (int x = first_column; x < end_column; ++x) {
            const DistancePixel& a = fast(y, x);
            const DistancePixel& b = brute(y, x);
            ++tally.pixels;
            tally.group_one += b.group;
            if ((a.group != b.group || a.winner_bit != b.winner_bit) && tally.group_mismatches++ == 0) {
                char text[256];
                std::snprintf(text, sizeof text, "%s pixel (%d, %d): two-pass b %d g %d, brute force b %d g %d", name.c_str(),
                              x, y, a.winner_bit, a.group, b.winner_bit, b.group);
                tally.first_group = text;
            }
            if (a.found == b.found && a.d2 == b.d2 && a.winner_edge == b.winner_edge && a.s == b.s) continue;
            if (tally.mismatches++ == 0) {
                char text[256];
                std::snprintf(text, sizeof text, "%s pixel (%d, %d): two-pass D2 %d e %d s %d, brute force D2 %d e %d s %d",
                              name.c_str(), x, y, a.d2, a.winner_edge, a.s, b.d2, b.winner_edge, b.s);
                tally.first = text;
            }
        }
}

// Layer bits in rectangles and a group bit on half the edge pixels. They come from their own
// generator so that the inside and edge bits of every mask stay those of the one-set check.
void add_groups(Random& random, Plane<uint8_t>& mask) {
    const int size = mask.columns() - 2 * kClamp;
    for (int k = random.range(1, 8); k > 0; --k) {
        const int x0 = random.range(mask.first_column(), mask.end_column() - 1);
        const int y0 = random.range(mask.first_row(), mask.end_row() - 1);
        const int x1 = std::min(mask.end_column(), x0 + random.range(1, size));
        const int y1 = std::min(mask.end_row(), y0 + random.range(1, size));
        for (int y = y0; y < y1; ++y)
            for (int x = x0; x < x1; ++x) mask(y, x) ^= kLayerBit;
    }
    for (int y = mask.first_row(); y < mask.end_row(); ++y)
        for (int x = mask.first_column(); x < mask.end_column(); ++x)
            if ((mask(y, x) & kEdgeBit) && random.below(2)) mask(y, x) |= kGroupBit;
}

Plane<uint8_t> random_mask(Random& random, int size, int style) {
    Plane<uint8_t> mask(-kClamp, -kClamp, size + 2 * kClamp, size + 2 * kClamp);
    const int edge_per_mille = style == 0 ? 0 : (style == 1 ? 20 : 200);
    if (style == 3) {
        // noise
        for (int y = mask.first_row(); y < mask.end_row(); ++y)
            for (int x = mask.first_column(); x < mask.end_column(); ++x)
                mask(y, x) = static_cast<uint8_t>(random.below(2) | (random.below(1000) < edge_per_mille ? kEdgeBit : 0));
        return mask;
    }
    // blobs: XOR of random rectangles, sparse edge pixels
    const int blobs = random.range(1, 12);
    for (int k = 0; k < blobs; ++k) {
        const int x0 = random.range(mask.first_column(), mask.end_column() - 1);
        const int y0 = random.range(mask.first_row(), mask.end_row() - 1);
        const int x1 = std::min(mask.end_column(), x0 + random.range(1, size));
        const int y1 = std::min(mask.end_row(), y0 + random.range(1, size));
        for (int y = y0; y < y1; ++y)
            for (int x = x0; x < x1; ++x) mask(y, x) ^= kInsideBit;
    }
    for (int y = mask.first_row(); y < mask.end_row(); ++y)
        for (int x = mask.first_column(); x < mask.end_column(); ++x)
            if (random.below(1000) < edge_per_mille / 10) mask(y, x) |= kEdgeBit;
    return mask;
}

// Pattern fills x <= 0 and columns 1 .. 15 from row 16 down.
Plane<uint8_t> jog_mask() {
    Plane<uint8_t> mask(-40, -40, 140, 140);
    for (int y = mask.first_row(); y < mask.end_row(); ++y)
        for (int x = mask.first_column(); x < mask.end_column(); ++x)
            if (x <= 0 || (x <= 15 && y >= 16)) mask(y, x) = kInsideBit;
    return mask;
}

// GEOMETRY CASES

struct GeometryCase {
    std::string name;
    std::vector<Polygon> polygons;
};

Polygon outline(std::vector<Point> vertices) {
    Polygon polygon;
    polygon.layer = 0;
    polygon.vertices = std::move(vertices);
    return polygon;
}

std::vector<GeometryCase> geometry_cases() {
    return {
        {"vertical edge", {outline({{-100, -100}, {300, -100}, {300, 300}, {-100, 300}})}},
        {"horizontal edge", {outline({{-100, -100}, {700, -100}, {700, 64}, {-100, 64}})}},
        {"convex corner", {outline({{-100, -100}, {300, -100}, {300, 64}, {-100, 64}})}},
        {"concave corner", {outline({{-100, -100}, {700, -100}, {700, 300}, {300, 300}, {300, 64}, {-100, 64}})}},
        {"45-degree edge, SE", {outline({{-100, -100}, {200, -100}, {500, 200}, {-100, 200}})}},
        {"45-degree edge, SW", {outline({{-100, -100}, {500, -100}, {200, 200}, {-100, 200}})}},
        {"diagonal line, 6 wide", {outline({{150, -100}, {156, -100}, {456, 200}, {450, 200}})}},
        {"diagonal line, 1 wide", {outline({{400, -100}, {401, -100}, {101, 200}, {100, 200}})}},
        {"45-degree jog", {outline({{-100, 40}, {200, 40}, {220, 60}, {700, 60}, {700, 68}, {220, 68}, {200, 48}, {-100, 48}})}},
        {"45-degree corner", {outline({{-100, -100}, {300, -100}, {300, 40}, {260, 80}, {-100, 80}})}},
    };
}

double segment_distance(double px, double py, const Point& a, const Point& b) {
    const double dx = b.x - a.x, dy = b.y - a.y;
    double t = ((px - a.x) * dx + (py - a.y) * dy) / (dx * dx + dy * dy);
    t = std::clamp(t, 0.0, 1.0);
    return std::hypot(px - (a.x + t * dx), py - (a.y + t * dy));
}

// Signed distance from the pixel centre to the outlines, + inside by the even-odd rule.
double true_distance(const std::vector<Polygon>& polygons, int x, int y) {
    const double px = x + 0.5, py = y + 0.5;
    double nearest = 1e30;
    int crossings = 0;
    for (const Polygon& polygon : polygons) {
        const auto& v = polygon.vertices;
        for (size_t k = 0; k < v.size(); ++k) {
            const Point& a = v[k];
            const Point& b = v[(k + 1) % v.size()];
            nearest = std::min(nearest, segment_distance(px, py, a, b));
            if ((a.y < py) != (b.y < py)) {
                const double cross = a.x + (py - a.y) * (b.x - a.x) / (b.y - a.y);
                if (cross < px) ++crossings;
            }
        }
    }
    return (crossings & 1) ? nearest : -nearest;
}

struct Worst {
    double error = 0;
    int x = 0, y = 0;
    double s = 0, truth = 0;

    void update(double value, double truth_value, int px, int py) {
        const double e = std::fabs(value - truth_value);
        if (e > error) {
            error = e;
            x = px;
            y = py;
            s = value;
            truth = truth_value;
        }
    }
};

}  // namespace

int main(int argc, char** argv) {
    bool full = false;
    for (int k = 1; k < argc; ++k) {
        if (std::strcmp(argv[k], "--full") == 0) {
            full = true;
        } else {
            std::fprintf(stderr, "usage: d2db_distcheck [--full]\n");
            return 2;
        }
    }

    // TWO PASSES AGAINST BRUTE FORCE
    ExactTally tally;
    Random random(0x5eed);
    Random group_random(0x9e0b);
    const int masks = full ? 400 : 24;
    for (int k = 0; k < masks; ++k) {
        const int style = k % 4;
        const int size = full ? 96 : 48;
        Plane<uint8_t> mask = random_mask(random, size, style);
        add_groups(group_random, mask);
        compare_exact("random mask " + std::to_string(k), mask, 0, size, 0, size, tally);
    }

    const Plane<uint8_t> jog = jog_mask();
    compare_exact("jog", jog, -8, 60, 0, 60, tally);
    const Plane<DistancePixel> jog_result = distance_transform(jog, 0, 1, 32, 33);
    const DistancePixel probe = jog_result(0, 32);
    const bool jog_ok = probe.found && probe.d2 == 545 && probe.winner_edge == 0;
    std::printf("jog pixel (32, 0): D2 %d, e %d, s %d (%.3f px), brute force and geometry give D2 545\n", probe.d2,
                probe.winner_edge, probe.s, probe.s / 8.0);

    {
        Plane<uint8_t> empty(-40, -40, 100, 100);
        compare_exact("empty", empty, -8, 28, -8, 28, tally);
        Plane<uint8_t> full_mask(-40, -40, 100, 100, kInsideBit);
        compare_exact("full", full_mask, -8, 28, -8, 28, tally);
        Plane<uint8_t> dot(-40, -40, 100, 100);
        dot(10, 10) = kInsideBit;
        dot(12, 30) = kEdgeBit;
        compare_exact("dot", dot, -8, 28, -8, 28, tally);
        Plane<uint8_t> checker(-40, -40, 100, 100);
        for (int y = -40; y < 60; ++y)
            for (int x = -40; x < 60; ++x) checker(y, x) = static_cast<uint8_t>((x + y) & 1);
        compare_exact("checkerboard", checker, -8, 28, -8, 28, tally);
    }

    // TWO-GROUP LAYOUT THROUGH THE LANES
    {
        const Geometry two_geometry{576, 96};
        PassInfo two_pass;
        two_pass.width = two_geometry.width;
        two_pass.length = two_geometry.length;
        two_pass.two_sets = true;
        auto polygon = [](int tag, std::vector<Point> vertices) { return Polygon{tag, std::move(vertices)}; };
        const std::vector<Polygon> polygons = {
            polygon(0, {{20, 10}, {60, 10}, {60, 40}, {20, 40}}),      polygon(1, {{60, 10}, {100, 10}, {100, 40}, {60, 40}}),
            polygon(1, {{30, 20}, {44, 20}, {44, 30}, {30, 30}}),      polygon(0, {{80, 50}, {120, 50}, {120, 80}, {80, 80}}),
            polygon(1, {{100, 60}, {140, 60}, {140, 90}, {100, 90}}),  polygon(0, {{150, 10}, {180, 40}, {150, 40}}),
            polygon(1, {{150, 10}, {180, 10}, {180, 40}}),             polygon(1, {{230, 10}, {230, 40}, {200, 40}}),
            polygon(0, {{200, 10}, {230, 10}, {200, 40}}),             polygon(1, {{280, 20}, {310, 50}, {280, 80}, {250, 50}}),
            polygon(0, {{330, 20}, {360, 50}, {330, 80}, {300, 50}}),  polygon(1, {{400, 30}, {408, 30}, {408, 38}, {400, 38}}),
        };
        const std::vector<uint32_t> slot = encode_slot(make_pieces(two_geometry, polygons, EncodeOptions()));
        for (uint32_t layer_map : {0x0002FFFFu, 0x0001FFFFu}) {
            two_pass.layer_map = layer_map;
            const DispatchResult dispatched = dispatch(slot, two_pass);
            for (int lane = 0; lane < 6; ++lane) {
                const ScanResult scan = scan_convert(lane, lane_words(dispatched.bus, lane));
                compare_exact("two-group layout lane " + std::to_string(lane), scan.mask, -kBlurRadius,
                              two_geometry.length + kBlurRadius, scan.mask.first_column() + kClamp,
                              scan.mask.end_column() - kClamp, tally);
            }
        }
    }

    // GEOMETRY CASES THROUGH THE WHOLE LANE
    const Geometry geometry{576, 128};
    PassInfo pass;
    pass.width = geometry.width;
    pass.length = geometry.length;
    // Columns after the first leave out pixels within 1 pixel of the clamp, where D2 > 1,024 reads 32.
    std::printf("\n%-24s %9s %10s %9s %10s %11s %14s\n", "case", "all", "at pixel", "|d| <= 31", "at pixel",
                "1/2 always", "no edge plane");
    Worst overall, overall_near, overall_old, overall_plain;
    for (const GeometryCase& test : geometry_cases()) {
        const std::vector<uint32_t> slot = encode_slot(make_pieces(geometry, test.polygons, EncodeOptions()));
        const DispatchResult dispatched = dispatch(slot, pass);
        Worst worst, worst_near, worst_old, worst_plain;
        for (int lane = 0; lane < kLanes; ++lane) {
            const ScanResult scan = scan_convert(lane, lane_words(dispatched.bus, lane));
            if (full || lane == 3)
                compare_exact(test.name + " lane " + std::to_string(lane), scan.mask, -kBlurRadius,
                              geometry.length + kBlurRadius, scan.mask.first_column() + kClamp,
                              scan.mask.end_column() - kClamp, tally);
            const Plane<DistancePixel> result = lane_distance(scan.mask, lane, geometry.width, geometry.length);
            Plane<uint8_t> plain = scan.mask;
            for (int y = plain.first_row(); y < plain.end_row(); ++y)
                for (int x = plain.first_column(); x < plain.end_column(); ++x) plain(y, x) &= ~kEdgeBit;
            const Plane<DistancePixel> plain_result = lane_distance(plain, lane, geometry.width, geometry.length);

            const int w = geometry.lane_width();
            for (int y = 0; y < geometry.length; ++y)
                for (int x = lane * w; x < (lane + 1) * w; ++x) {
                    const double truth = std::clamp(true_distance(test.polygons, x, y), -32.0, 32.0);
                    const DistancePixel& p = result(y, x);
                    worst.update(p.s / 8.0, truth, x, y);
                    if (std::fabs(truth) > 31) continue;
                    worst_near.update(p.s / 8.0, truth, x, y);
                    const int old_magnitude =
                        (!p.found || p.d2 > 1024) ? 256 : std::min(256, root_eighths(p.d2) - 4);
                    const int old_s = p.edge ? 0 : (p.inside ? old_magnitude : -old_magnitude);
                    worst_old.update(old_s / 8.0, truth, x, y);
                    worst_plain.update(plain_result(y, x).s / 8.0, truth, x, y);
                }
        }
        std::printf("%-24s %9.3f %4d,%4d %9.3f %4d,%4d %11.3f %14.3f\n", test.name.c_str(), worst.error, worst.x,
                    worst.y, worst_near.error, worst_near.x, worst_near.y, worst_old.error, worst_plain.error);
        std::printf("%-24s %9s %10s %9s  s %+.3f d %+.3f\n", "", "", "", "", worst_near.s, worst_near.truth);
        if (worst.error > overall.error) overall = worst;
        if (worst_near.error > overall_near.error) overall_near = worst_near;
        if (worst_old.error > overall_old.error) overall_old = worst_old;
        if (worst_plain.error > overall_plain.error) overall_plain = worst_plain;
    }
    std::printf("%-24s %9.3f %4d,%4d %9.3f %4d,%4d %11.3f %14.3f\n", "overall", overall.error, overall.x, overall.y,
                overall_near.error, overall_near.x, overall_near.y, overall_old.error, overall_plain.error);

    std::printf("\ntwo-pass against brute force: %lld pixels, %lld differ\n", tally.pixels, tally.mismatches);
    if (tally.mismatches) std::printf("first difference: %s\n", tally.first.c_str());
    std::printf("edge group against brute force: %lld pixels (%lld with g = 1), %lld differ in b or g\n", tally.pixels,
                tally.group_one, tally.group_mismatches);
    if (tally.group_mismatches) std::printf("first difference: %s\n", tally.first_group.c_str());
    if (!jog_ok) std::printf("jog pixel (32, 0) does not read D2 545\n");
    const bool pass_all = tally.mismatches == 0 && tally.group_mismatches == 0 && tally.group_one > 0 && jog_ok;
    std::printf("%s\n", pass_all ? "distance check passed" : "distance check FAILED");
    return pass_all ? 0 : 1;
}
