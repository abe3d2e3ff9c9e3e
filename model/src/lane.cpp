#include "d2db/lane.hpp"

namespace d2db {

std::vector<LaneWord> lane_output_words(const PassInfo& pass, const Plane<uint8_t>& output) {
    std::vector<LaneWord> words;
    LaneWord header;
    header.tag = kTagHeader;
    header.pixels = static_cast<uint64_t>(pass.length & 0xFFFF) | static_cast<uint64_t>((pass.width / 64) & 0x3F) << 16 |
                    static_cast<uint64_t>(pass.bank & 1) << 22 | static_cast<uint64_t>(pass.pass & 0xFFFF) << 24;
    words.push_back(header);

    for (int y = output.first_row(); y < output.end_row(); ++y) {
        const uint8_t* row = output.row_data(y);
        for (int c = 0; c < output.columns(); c += 8) {
            LaneWord word;
            word.tag = c == 0 ? kTagRowStart : 0;
            for (int k = 0; k < 8; ++k) word.pixels |= static_cast<uint64_t>(row[c + k]) << (8 * k);
            words.push_back(word);
        }
    }
    return words;
}

LaneResult render_lane(int lane, const std::vector<BusWord>& words, const LaneConfig& config, bool keep_planes) {
    LaneResult result;
    result.lane = lane;
    result.scan = scan_convert(lane, words);
    if (!result.scan.pass_seen) throw Error("lane " + std::to_string(lane) + " received no pass start");
    const PassInfo& pass = result.scan.pass;
    const int w = pass.width / kLanes;

    result.distance = lane_distance(result.scan.mask, lane, pass.width, pass.length);
    result.value = profile(result.distance, config.tables, pass.bank, pass.two_sets);
    result.vertical = blur_vertical(result.value, pass.cv, pass.length);
    result.output = blur_horizontal(result.vertical, pass.ch, lane * w, (lane + 1) * w);
    result.words = lane_output_words(pass, result.output);

    if (!keep_planes) {
        result.scan.mask.clear();
        result.distance.clear();
        result.value.clear();
        result.vertical.clear();
    }
    return result;
}

void place_lane(Image& image, const Plane<uint8_t>& output) {
    for (int y = output.first_row(); y < output.end_row(); ++y)
        for (int x = output.first_column(); x < output.end_column(); ++x)
            image.pixels[static_cast<size_t>(y) * image.width + x] = output(y, x);
}

Image render_pass(const std::vector<uint32_t>& slot_words, const PassInfo& pass, const LaneConfig& config,
                  DispatchResult* dispatch_result) {
    DispatchResult dispatched = dispatch(slot_words, pass);
    Image image;
    image.width = pass.width;
    image.length = pass.length;
    image.pixels.assign(static_cast<size_t>(pass.width) * pass.length, 0);
    for (int lane = 0; lane < kLanes; ++lane) {
        const LaneResult result = render_lane(lane, lane_words(dispatched.bus, lane), config, false);
        place_lane(image, result.output);
    }
    if (dispatch_result) *dispatch_result = std::move(dispatched);
    return image;
}

}  // namespace d2db
