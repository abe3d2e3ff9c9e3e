// Rate, capacity and size figures of the renderer specification, recomputed from their inputs.
#include <cmath>
#include <cstdio>
#include <string>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

// A stated figure matches when it is the computed value rounded to the stated digits.
void figure(const char* section, const char* what, double stated, double computed, int decimals) {
    const double half = 0.5 * std::pow(10.0, -decimals);
    char text[200];
    std::snprintf(text, sizeof text, "%s: %s, stated %.*f, computed %.4f", section, what, decimals, stated, computed);
    check(std::fabs(computed - stated) <= half + 1e-9, text);
}

double lane_rate(int width) {
    const double w = width / 8.0;
    return 600.0 * w / (w + 72.0);
}

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    // RATE
    figure("Rate", "R at S = 2,048, 600 x 256/328 Mpixel/s", 468.3, lane_rate(2048), 1);
    figure("Rate", "margin for stalls at 400 Mpixel/s, percent", 14.6, 100.0 * (1.0 - 400.0 / lane_rate(2048)), 1);
    figure("Rate", "W at which R = 400 Mpixel/s", 144, 2.0 * 72.0, 0);
    figure("Rate", "R at S = 1,792, the smallest rated width", 454.1, lane_rate(1792), 1);
    figure("Rate", "band of one lane at 400 Mpixel/s, render clocks", 12288, 32.0 * 256 * 8 / 400.0 * 75.0, 0);
    figure("Rate", "band readout at W = 256, clocks", 10496, 32.0 * (256 + 72), 0);
    figure("Rate", "bytes in a lane window at 0.4 byte per pixel", 4198, 0.4 * 32 * 328, 0);
    figure("Rate", "crossings taken by two edge engines a band", 20992, 2.0 * 32 * 328, 0);
    check(Geometry{1728, 1}.reduced_rate() && !Geometry{1792, 1}.reduced_rate() && !Geometry{2048, 1}.reduced_rate(),
          "Rate: reduced-rate status below S = 1,792 only");

    // DENSE-BAND FLAG
    figure("Dense-band flag", "slack at W = 256, 48W - 32(W + 72) clocks", 1792, 48.0 * 256 - 32.0 * (256 + 72), 0);

    // SDRAM BUDGET
    const double peak = 4.0 * 400.0 / 3.0;
    figure("SDRAM budget", "peak of 32 bits at 133.33 MHz, MB/s", 533.3, peak, 1);
    figure("SDRAM budget", "70% efficiency, MB/s", 373.3, 0.7 * peak, 1);
    figure("SDRAM budget", "reads at the density limit, 0.4 x 400 MB/s", 160, 0.4 * 400, 0);
    figure("SDRAM budget", "reads at the unstalled rate, MB/s", 187, 0.4 * lane_rate(2048), 0);
    const double frame_bytes = 7 + 1 + 14 + 1500 + 4 + 12;   // preamble, SFD, header, message, FCS, gap
    figure("SDRAM budget", "Ethernet frame on the wire, bytes", 1538, frame_bytes, 0);
    figure("SDRAM budget", "download rate 125 x 1,492/1,538, MB/s", 121.3, 125.0 * 1492 / frame_bytes, 1);
    figure("SDRAM budget", "read budget plus downloads, MB/s", 331.3, 210 + 125.0 * 1492 / frame_bytes, 1);
    figure("SDRAM budget", "headroom under 70% efficiency, MB/s", 42, 0.7 * peak - (210 + 125.0 * 1492 / frame_bytes), 0);

    // SLOT CAPACITY
    figure("Slot capacity", "half of 64 MB, bytes", 33554432, 64.0 * 1024 * 1024 / 2, 0);
    figure("Slot capacity", "80 Mpixel at 0.4 byte, bytes", 32000000, 80e6 * 0.4, 0);
    figure("Slot capacity", "left for headers and halo rows, bytes", 1554432, 33554432.0 - 32000000.0, 0);
    figure("Slot capacity", "rows of S = 2,048 in a full slot at that density", 39062, std::floor(32000000.0 / (0.4 * 2048)), 0);

    // LVDS CAPACITY
    figure("LVDS capacity", "six pixels at 80 MHz, Mpixel/s", 480, 6.0 * 80, 0);
    figure("LVDS capacity", "words in a 2,048-pixel row", 342, std::ceil(2048.0 / 6), 0);
    figure("LVDS capacity", "row time on the link, us", 4.28, 342.0 / 80, 2);
    figure("LVDS capacity", "row time of the lanes, 328/75 us", 4.37, 328.0 / 75, 2);
    check(342.0 / 80 < 328.0 / 75, "LVDS capacity: the packer is faster than the lanes at S = 2,048");

    // FORMAT LIMITS
    figure("Band format", "last zone 15 start column with an 11-bit x0", 2011, -36 + 2047, 0);
    figure("Profile and contrast", "reachable E entries, s from -256 to +256", 513, 256 + 256 + 1, 0);
    check(8 + 1492 == 1500 && 8 + 2 + 180 * 8 <= 1500 && 8 + 4 + 180 * 8 <= 1500 && 8 + 12 + 28 <= 1500,
          "Ethernet messages: 1,492-byte band data, 180 register writes and their reply fit 1,500 bytes");
    check(14 + 8 + 40 >= 60 && 14 + 8 + 36 < 60, "Ethernet messages: 40 payload bytes is the smallest multiple of 4 needing no padding");
    auto apart = [](int w) { return w + 36 <= 2 * w - 36; };   // overlap zone 1 ends before zone 3 starts
    check(apart(72) && !apart(64), "Stripe geometry: overlap zones stay apart at W = 72 and overlap at W = 64, so S >= 576");
    check(80 * 15 == 75 * 16, "Stripe-sync and latency: N render clocks are 16N/15 pixel clocks");

    std::printf("rate_figures: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
