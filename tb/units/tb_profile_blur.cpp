#include <algorithm>
#include <deque>

#include "Vblur_unit.h"
#include "Vprofile_unit.h"
#include "tb_support.hpp"

using namespace d2db;

namespace {

// Stage depths of the lane's throttle, from an input pixel to the output that it releases
constexpr int kProfileDepth = 4;
constexpr int kBlurDepth = 12;
constexpr int kReadDelay = 2;          // cfg_rdata follows a stable cfg_addr
constexpr int kTailClocks = 100;

uint16_t edge_config_address(int set, int bank, int index) {
    return static_cast<uint16_t>(0x4000 + 0x1000 * set + 0x400 * bank + index);
}
uint16_t gain_config_address(int bank, int region) { return static_cast<uint16_t>(0x4800 + 0x10 * bank + 2 * region); }
uint16_t offset_config_address(int bank, int region) { return static_cast<uint16_t>(gain_config_address(bank, region) + 1); }

int config_bank(uint16_t address) {
    const bool contrast = address >= 0x4800 && address < 0x4820;
    return contrast ? (address >> 4) & 1 : (address >> 10) & 1;
}

uint64_t packed_kernel(const std::array<uint16_t, 5>& taps) {
    uint64_t value = 0;
    for (int k = 0; k < 5; ++k) value |= static_cast<uint64_t>(taps[k] & 0x7FF) << (11 * k);
    return value;
}

Tables random_tables(uint64_t seed) {
    Random random(seed);
    Tables tables;
    for (int bank = 0; bank < 2; ++bank) {
        for (int set = 0; set < kEdgeSets; ++set)
            for (uint8_t& entry : tables.edge_set(set)[bank]) entry = static_cast<uint8_t>(random.below(256));
        for (int region = 0; region < kRegions; ++region) {
            tables.gain[bank][region] = static_cast<uint16_t>(random.below(512));
            tables.offset[bank][region] = static_cast<uint16_t>(random.below(1024));
        }
    }
    return tables;
}

// Addresses that hold nothing: below the tables, past both contrast banks, E_0
// and E_1 with address bit 11 set, where a contrast table of set 1 would be,
// and the old LAYER_MAP.
const uint16_t kEmptyAddresses[] = {0x0000, 0x0007, 0x3FFF, 0x4808, 0x480F, 0x4818, 0x4820, 0x4C00, 0x4FFF,
                                    0x5800, 0x5808, 0x5C00, 0x5FFF, 0x6000, 0x7000, 0xFFFF};

// PROFILE UNIT
// A table write at a clock counted from the last pixel of its pass.
struct EndWrite {
    int offset = 0;
    uint16_t address = 0;
    uint32_t data = 0;

    std::string where() const {
        const std::string clock = offset == 0 ? "" : (offset > 0 ? " + " : " - ") + std::to_string(std::abs(offset));
        return "the write at last pixel" + clock + " to bank " + std::to_string(config_bank(address));
    }
};

struct ProfilePass {
    std::string label;
    int bank = 0;
    bool two_sets = false;
    int columns = 16;
    int rows = 9;
    std::vector<uint16_t> pixels;                       // {g, layer, inside, s[9:0]}

    // Set clocks around the last pixel, used when timed_end is set
    bool timed_end = false;
    int hold_before_last = 0;                           // dist_valid low before the last pixel
    int hold_after = -1;                                // dist_valid low before the next pass start, -1 random
    std::vector<EndWrite> end_writes;
};

// A table write during the pixels: cfg_addr, data, and the input pixel before which it goes.
struct TimedWrite {
    long before_pixel = 0;
    uint16_t address = 0;
    uint32_t data = 0;
};

struct ProfileRun {
    std::string name;
    Tables tables;
    std::vector<ProfilePass> passes;
    std::vector<TimedWrite> writes;
    double gap_start = 0.0, gap_stop = 1.0;
    int reset_pass = 0;
    long reset_at = -1;          // input pixel at which a reset drops reset_pass
    int write_set = -1;          // E entry that the first clock after the reset flips in its top bit,
    int write_bank = 0;          // or else a random entry of the next pass's bank
    int write_entry = 0;
};

struct Outcome {
    std::string name;
    tb::Mismatches mismatches;
    std::string detail;
};

class ProfileBench {
public:
    explicit ProfileBench(uint64_t seed) : dut_(&context_), random_(seed) {
        context_.fatalOnError(false);
        dut_.clk = 0;
        dut_.rst = 1;
        dut_.cfg_valid = 0;
        dut_.dist_valid = 0;
        for (int k = 0; k < 4; ++k) clock();
        dut_.rst = 0;
    }

    void write(uint16_t address, uint32_t data) {
        dut_.cfg_valid = 1;
        dut_.cfg_addr = address;
        dut_.cfg_data = data;
        config_.write_lane(address, data);
        clock();
        dut_.cfg_valid = 0;
        for (int k = random_.below(3); k > 0; --k) clock();
    }

    void load(const Tables& tables) {
        for (int bank = 0; bank < 2; ++bank) {
            for (int set = 0; set < kEdgeSets; ++set)
                for (int k = 0; k < kEdgeEntries; ++k)
                    write(edge_config_address(set, bank, k), tables.edge_set(set)[bank][k] | 0xFFFFFF00u);
            for (int region = 0; region < kRegions; ++region) {
                write(gain_config_address(bank, region), tables.gain[bank][region] | 0xFFFFFE00u);
                write(offset_config_address(bank, region), tables.offset[bank][region] | 0xFFFFFC00u);
            }
        }
    }

    // Reads back every table address and a few that hold nothing.
    void read_back(tb::Mismatches& mismatches) {
        std::vector<uint16_t> addresses;
        for (int bank = 0; bank < 2; ++bank) {
            for (int set = 0; set < kEdgeSets; ++set)
                for (int k = 0; k < kEdgeEntries; ++k) addresses.push_back(edge_config_address(set, bank, k));
            for (int region = 0; region < kRegions; ++region) {
                addresses.push_back(gain_config_address(bank, region));
                addresses.push_back(offset_config_address(bank, region));
            }
        }
        const size_t tables_end = addresses.size();
        for (uint16_t empty : kEmptyAddresses) addresses.push_back(empty);
        for (size_t k = 0; k < addresses.size(); ++k) {
            const uint16_t address = addresses[k];
            dut_.cfg_addr = address;
            for (int clocks = 0; clocks < kReadDelay; ++clocks) clock();
            tb::settle(dut_);
            const uint32_t want = k < tables_end ? config_.read_lane(address) : 0;
            if (dut_.cfg_rdata != want)
                mismatches.note("cfg_addr " + tb::hex(address) + " reads " + tb::hex(dut_.cfg_rdata) + " expected " +
                                tb::hex(want));
        }
    }

    // Runs the passes back to back and checks every v, marker and conflict pulse.
    void run(const ProfileRun& plan, std::vector<Outcome>& outcomes, bool plant_expected) {
        tb::Bursts gaps(random_.next(), plan.gap_start, plan.gap_stop);
        struct Expected {
            uint16_t code;       // {pass start, row start, v}
            uint16_t other;      // the value with the tables before a write close to this pixel
            size_t pass;
            bool set_1;          // read E_1
            bool rewritten;      // differs from its value before the write after the reset
        };
        std::deque<Expected> pending;
        std::deque<bool> history(kProfileDepth + 1, false);
        size_t first_outcome = outcomes.size();
        for (const ProfilePass& pass : plan.passes) outcomes.push_back(Outcome{plan.name + ": " + pass.label, {}, ""});
        std::vector<long> produced(plan.passes.size(), 0), read_e1(plan.passes.size(), 0);
        long rewritten = 0;
        bool reset_done = false;
        uint16_t reset_address = 0;
        uint32_t reset_data = 0;
        Tables before_reset_write;

        size_t pass_index = 0, pixel = 0, write_index = 0;
        long pixel_count = 0, idle = 0;
        long last_write_clock = -100, expected_conflicts = 0, conflicts = 0, now = 0;
        Tables before = config_.tables;
        bool conflict_due = false;
        size_t conflict_owner = first_outcome, owner_last = first_outcome;
        std::string conflict_where = "a write", where_last = conflict_where;

        // PASS ENDS
        // Once the last pixel but one of a timed pass is in, the clocks of its
        // last pixel, of its end writes and of the next pass start are fixed.
        struct ClockWrite {
            long clock;
            EndWrite write;
            size_t pass;
        };
        std::vector<ClockWrite> clock_writes;
        long last_clock = -1, next_start_clock = -1;
        std::vector<long> end_writes(plan.passes.size(), 0), end_conflicts(plan.passes.size(), 0);

        auto issue = [&](uint16_t address, uint32_t data) {
            before = config_.tables;
            dut_.cfg_valid = 1;
            dut_.cfg_addr = address;
            dut_.cfg_data = data;
            config_.write_lane(address, data);
            last_write_clock = now;
            conflict_due = conflict_expected(config_bank(address));
            expected_conflicts += conflict_due;
        };

        bool first_after_reset = false;
        while (pass_index < plan.passes.size() || !pending.empty() || !clock_writes.empty()) {
            // RESET
            // Pixels offered during the reset are dropped, and the tables keep
            // their contents. The next pass and a table write come in the first
            // clock after it.
            if (!reset_done && plan.reset_at >= 0 && pass_index == static_cast<size_t>(plan.reset_pass) &&
                static_cast<long>(pixel) == plan.reset_at) {
                reset_done = true;
                Outcome& aborted = outcomes[first_outcome + plan.reset_pass];
                aborted.name += " (reset after " + std::to_string(pixel) + " pixels";
                if (plan.passes[pass_index].two_sets) {
                    aborted.name += ", " + std::to_string(read_e1[pass_index]) + " of those out read E_1";
                    if (read_e1[pass_index] == 0) aborted.mismatches.note("no pixel read E_1 before the reset");
                }
                aborted.name += ")";
                for (const Expected& entry : pending)
                    if (entry.pass != pass_index) {
                        aborted.mismatches.note("pixels of an earlier pass still due at the reset");
                        break;
                    }

                // The write after the reset goes to a random E entry of the next
                // pass's bank, or flips the planned entry. Pass starts offered
                // during the reset carry the bank of that write, so that a bank
                // latched in reset turns the write into a conflict.
                if (pass_index + 1 < plan.passes.size()) {
                    reset_address = edge_config_address(random_.below(kEdgeSets), plan.passes[pass_index + 1].bank,
                                                        random_.below(1024));
                    reset_data = static_cast<uint32_t>(random_.next());
                }
                if (plan.write_set >= 0) {
                    reset_address = edge_config_address(plan.write_set, plan.write_bank, plan.write_entry);
                    reset_data = config_.tables.edge_set(plan.write_set)[plan.write_bank][plan.write_entry] ^ 0x80u;
                }
                dut_.rst = 1;
                for (int k = 0; k < 4; ++k) {
                    dut_.dist_valid = 1;
                    dut_.dist_pass_start = random_.below(2);
                    dut_.pass_bank = (reset_address >> 10) & 1;
                    dut_.pass_two_sets = 1;
                    dut_.pass_length = static_cast<uint16_t>(random_.next());
                    dut_.pass_width64 = static_cast<uint8_t>(random_.below(64));
                    dut_.dist_s = static_cast<uint16_t>(random_.next());
                    tb::settle(dut_);
                    if (k > 0 && (dut_.prof_valid || dut_.table_conflict))
                        aborted.mismatches.note("prof_valid or table_conflict during reset");
                    clock();
                    ++now;
                }
                dut_.rst = 0;
                pending.clear();
                std::fill(history.begin(), history.end(), false);
                ++pass_index;
                pixel = 0;
                latched_bank_ = -1;
                latched_two_sets_ = 0;
                conflict_due_last_ = false;
                first_after_reset = true;
                if (pass_index == plan.passes.size()) break;
            }

            // TABLE WRITE
            dut_.cfg_valid = 0;
            conflict_owner = first_outcome;
            conflict_where = "a write";
            while (!clock_writes.empty() && clock_writes.front().clock < now) {
                outcomes[first_outcome + clock_writes.front().pass].mismatches.note(
                    "no clock for " + clock_writes.front().write.where());
                clock_writes.erase(clock_writes.begin());
            }
            if (first_after_reset) {
                before_reset_write = config_.tables;
                issue(reset_address, reset_data);
            } else if (!clock_writes.empty() && clock_writes.front().clock == now) {
                const ClockWrite write = clock_writes.front();
                clock_writes.erase(clock_writes.begin());
                issue(write.write.address, write.write.data);
                conflict_owner = first_outcome + write.pass;
                conflict_where = write.write.where();
                ++end_writes[write.pass];
                end_conflicts[write.pass] += conflict_due;
            } else if (write_index < plan.writes.size() && plan.writes[write_index].before_pixel <= pixel_count) {
                const TimedWrite& write = plan.writes[write_index++];
                issue(write.address, write.data);
            } else {
                dut_.cfg_addr = static_cast<uint16_t>(random_.next());
                dut_.cfg_data = static_cast<uint32_t>(random_.next());
            }

            // DISTANCE PORT
            bool valid = false;
            dut_.pass_bank = random_.below(2);
            dut_.pass_two_sets = random_.below(2);
            dut_.pass_length = static_cast<uint16_t>(random_.next());
            dut_.pass_width64 = static_cast<uint8_t>(random_.below(64));
            bool offer = false;
            if (pass_index < plan.passes.size()) {
                const bool last = pixel + 1 == plan.passes[pass_index].pixels.size();
                if (last && last_clock >= 0)
                    offer = now == last_clock;
                else if (pixel == 0 && next_start_clock >= 0)
                    offer = now == next_start_clock;
                else
                    offer = !gaps.next() || first_after_reset;
            }
            if (offer) {
                const ProfilePass& pass = plan.passes[pass_index];
                const uint16_t input = pass.pixels[pixel];
                const bool pass_start = pixel == 0;
                valid = true;
                dut_.dist_s = input & 0x3FF;
                dut_.dist_inside = (input >> 10) & 1;
                dut_.dist_layer = (input >> 11) & 1;
                dut_.dist_group = (input >> 12) & 1;
                dut_.dist_row_start = pixel % pass.columns == 0;
                dut_.dist_pass_start = pass_start;
                if (pass_start) {
                    dut_.pass_bank = pass.bank;
                    dut_.pass_two_sets = pass.two_sets;
                    dut_.pass_length = static_cast<uint16_t>(pass.rows - 2 * kBlurRadius);
                    dut_.pass_width64 = static_cast<uint8_t>((pass.columns - 2 * kBlurRadius) / 8);
                    latched_bank_ = pass.bank;
                    latched_two_sets_ = pass.two_sets;
                    last_pixel_clock_ = -1;
                    next_start_clock = -1;
                }
                if (pass.timed_end && pixel + 2 == pass.pixels.size()) {
                    last_clock = now + pass.hold_before_last + 1;
                    for (const EndWrite& write : pass.end_writes)
                        clock_writes.push_back(ClockWrite{last_clock + write.offset, write, pass_index});
                    std::stable_sort(clock_writes.begin(), clock_writes.end(),
                                     [](const ClockWrite& a, const ClockWrite& b) { return a.clock < b.clock; });
                }
                if (pixel + 1 == pass.pixels.size()) {
                    last_pixel_clock_ = clocks_;
                    last_clock = -1;
                    if (pass.timed_end && pass.hold_after >= 0) next_start_clock = now + pass.hold_after + 1;
                }
                const int s = static_cast<int16_t>(static_cast<uint16_t>(input << 6)) >> 6;
                const int inside = (input >> 10) & 1, layer = (input >> 11) & 1;
                const int set = (input >> 12) & latched_two_sets_;
                Expected entry;
                entry.pass = pass_index;
                const uint16_t markers = static_cast<uint16_t>((dut_.dist_row_start << 8) | (pass_start << 9));
                entry.code = markers | profile_value(config_.tables, latched_bank_, s, inside, layer, set);
                entry.other = now - last_write_clock <= 2
                                  ? markers | profile_value(before, latched_bank_, s, inside, layer, set)
                                  : entry.code;
                entry.set_1 = set;
                entry.rewritten = reset_done && now - last_write_clock > 2 && plan.write_set >= 0 &&
                                  (entry.code & 0xFF) != profile_value(before_reset_write, latched_bank_, s, inside,
                                                                       layer, set);
                if (plant_expected && pixel_count == 100) entry.code ^= 1, entry.other ^= 1;
                pending.push_back(entry);
                ++pixel_count;
                if (++pixel == pass.pixels.size()) {
                    ++pass_index;
                    pixel = 0;
                }
            } else {
                dut_.dist_s = static_cast<uint16_t>(random_.next());
                dut_.dist_group = random_.below(2);
                dut_.dist_pass_start = random_.below(2);
                dut_.dist_row_start = random_.below(2);
            }
            first_after_reset = false;
            dut_.dist_valid = valid;
            history.push_back(valid);
            history.pop_front();
            tb::settle(dut_);

            // PROFILE PORT
            if (dut_.table_conflict) ++conflicts;
            if (dut_.table_conflict != (now > 0 && conflict_due_last_)) {
                outcomes[owner_last].mismatches.note("table_conflict " + std::to_string(dut_.table_conflict) +
                                                     " one clock after " + where_last + ", expected " +
                                                     std::to_string(conflict_due_last_));
            }
            conflict_due_last_ = dut_.cfg_valid && conflict_due;
            conflict_due = false;
            owner_last = conflict_owner;
            where_last = conflict_where;

            if (dut_.prof_valid) {
                idle = 0;
                if (pending.empty()) {
                    outcomes.back().mismatches.note("v with no pixel in");
                } else {
                    const Expected entry = pending.front();
                    pending.pop_front();
                    Outcome& outcome = outcomes[first_outcome + entry.pass];
                    const long index = produced[entry.pass]++;
                    read_e1[entry.pass] += entry.set_1;
                    rewritten += entry.rewritten;
                    const uint16_t got =
                        static_cast<uint16_t>(dut_.prof_value | dut_.prof_row_start << 8 | dut_.prof_pass_start << 9);
                    if (got != entry.code && got != entry.other)
                        outcome.mismatches.note("pixel " + std::to_string(index) + " {pass, row, v} " + tb::hex(got) +
                                                " expected " + tb::hex(entry.code));
                    if (!history.front())
                        outcome.mismatches.note("v at pixel " + std::to_string(index) + " without a pixel " +
                                                std::to_string(kProfileDepth) + " clocks before");
                }
            } else if (++idle > 1000) {
                outcomes.back().mismatches.note("v stopped with " + std::to_string(pending.size()) + " pixels due");
                break;
            }
            clock();
            ++now;
        }
        dut_.dist_valid = 0;
        dut_.cfg_valid = 0;
        for (int k = 0; k < kTailClocks; ++k) {
            tb::settle(dut_);
            if (dut_.prof_valid) outcomes.back().mismatches.note("v after the last pixel");
            if (dut_.table_conflict) ++conflicts;
            clock();
        }
        for (size_t p = 0; p < plan.passes.size(); ++p) {
            outcomes[first_outcome + p].detail = std::to_string(produced[p]) + " pixels";
            if (plan.passes[p].two_sets) outcomes[first_outcome + p].detail += ", " + std::to_string(read_e1[p]) + " read E_1";
            if (plan.passes[p].timed_end)
                outcomes[first_outcome + p].detail += ", " + std::to_string(end_writes[p]) + " writes at its end, " +
                                                      std::to_string(end_conflicts[p]) + " of them conflicts";
        }
        if (plan.write_set >= 0) {
            outcomes.back().detail += ", " + std::to_string(rewritten) + " changed by the write after the reset";
            if (rewritten == 0) outcomes.back().mismatches.note("the write after the reset changes no pixel");
        }
        outcomes.back().detail += ", " + std::to_string(conflicts) + " of " + std::to_string(expected_conflicts) +
                                  " conflict pulses";
        if (conflicts != expected_conflicts)
            outcomes.back().mismatches.note(std::to_string(conflicts) + " conflict pulses, expected " +
                                            std::to_string(expected_conflicts));
        conflict_due_last_ = false;
        if (context_.gotError()) outcomes.back().mismatches.note("simulation reported an error");
    }

    void save_coverage() { tb::save_coverage(context_); }
    const Tables& tables() const { return config_.tables; }

private:
    void clock() {
        tb::rising_edge(dut_);
        ++clocks_;
    }

    // A pass is in progress from its pass start pixel up to the clock after
    // its last pixel, and a reset ends it. A write in the clock of a pass start
    // is taken before that pass start, like the write in the first clock after a
    // reset is.
    bool conflict_expected(int bank) const {
        const bool in_progress = latched_bank_ >= 0 && (last_pixel_clock_ < 0 || clocks_ - last_pixel_clock_ <= 1);
        return in_progress && bank == latched_bank_;
    }

    VerilatedContext context_;
    Vprofile_unit dut_;
    Random random_;
    LaneConfig config_;
    bool conflict_due_last_ = false;
    int latched_bank_ = -1;      // bank of the last pass start since reset
    int latched_two_sets_ = 0;
    long clocks_ = 0;
    long last_pixel_clock_ = -1;     // of the latched pass, -1 while it runs
};

ProfilePass random_profile_pass(const std::string& label, int bank, int lane_width, int length, uint64_t seed,
                                bool every_pattern) {
    Random random(seed);
    ProfilePass pass;
    pass.label = label;
    pass.bank = bank;
    pass.columns = lane_width + 2 * kBlurRadius;
    pass.rows = length + 2 * kBlurRadius;
    for (int k = 0; k < pass.columns * pass.rows; ++k) {
        int s = every_pattern ? random.below(1024) : random.range(-256, 256) & 0x3FF;
        if (!every_pattern && random.below(4) == 0) s = random.below(2) ? 256 : 0x300;
        pass.pixels.push_back(static_cast<uint16_t>(s | random.below(4) << 10));
    }
    return pass;
}

// The same with a random g on every pixel but those at |s| = 256, where the
// distance unit sends g = 0.
ProfilePass two_set_pass(const std::string& label, int bank, bool two_sets, int lane_width, int length, uint64_t seed,
                         bool every_pattern) {
    ProfilePass pass = random_profile_pass(label, bank, lane_width, length, seed, every_pattern);
    pass.two_sets = two_sets;
    Random random(seed ^ 0x5A5A5A5Aull);
    for (uint16_t& pixel : pass.pixels) {
        const int s = pixel & 0x3FF;
        if (s != 0x100 && s != 0x300 && random.below(2)) pixel |= 1 << 12;
    }
    return pass;
}

// Pixels at s = +256 and -256 only, all four regions.
ProfilePass clamp_pass(const std::string& label, int bank, int lane_width, int length, uint64_t seed) {
    ProfilePass pass = two_set_pass(label, bank, true, lane_width, length, seed, false);
    Random random(seed);
    for (uint16_t& pixel : pass.pixels)
        pixel = static_cast<uint16_t>((random.below(2) ? 0x100 : 0x300) | random.below(4) << 10);
    return pass;
}

// Table writes every 5 to 60 pixels from pixel 200 on: mostly E of either set
// and bank, one in five to the contrast table.
std::vector<TimedWrite> random_writes(uint64_t seed, long pixels, int sets) {
    Random random(seed);
    std::vector<TimedWrite> writes;
    for (long at = 200; at < pixels; at += random.range(5, 60)) {
        TimedWrite write;
        write.before_pixel = at;
        if (random.below(5) == 0)
            write.address = random.below(2) ? gain_config_address(random.below(2), random.below(4))
                                            : offset_config_address(random.below(2), random.below(4));
        else
            write.address = edge_config_address(sets > 1 ? random.below(sets) : 0, random.below(2), random.below(1024));
        write.data = static_cast<uint32_t>(random.next());
        writes.push_back(write);
    }
    return writes;
}

void profile_cases(const tb::Options& options, tb::Tally& tally) {
    const uint64_t seed = options.seed * 31;
    bool plant = options.plant == "expected";
    ProfileBench bench(seed);
    std::vector<Outcome> outcomes;

    // TABLES AND READ BACK
    if (tb::selected(options, "tables")) {
        Outcome load{"tables: random tables in both sets and banks, written and read back", {}, ""};
        bench.load(random_tables(seed + 1));
        bench.read_back(load.mismatches);
        load.detail = "4,096 E entries, 16 contrast registers and " + std::to_string(std::size(kEmptyAddresses)) +
                      " empty addresses";
        outcomes.push_back(load);
    } else {
        bench.load(random_tables(seed + 1));
    }

    // PIXELS
    ProfileRun banks{"banks"};
    banks.gap_start = 0.1, banks.gap_stop = 0.3;
    banks.passes.push_back(random_profile_pass("bank 0, every s pattern, all regions", 0, 72, 12, seed + 2, true));
    banks.passes.push_back(random_profile_pass("bank 1, reachable s", 1, 256, 6, seed + 3, false));
    banks.passes.push_back(random_profile_pass("bank 0 again, back to back", 0, 128, 1, seed + 4, false));
    banks.passes.push_back(random_profile_pass("bank 1, every s pattern", 1, 72, 8, seed + 5, true));

    ProfileRun writes{"writes during a pass"};
    writes.gap_start = 0.05, writes.gap_stop = 0.5;
    writes.passes.push_back(random_profile_pass("bank 1 in use", 1, 128, 30, seed + 6, false));
    writes.passes.push_back(random_profile_pass("bank 0 in use", 0, 128, 30, seed + 7, false));
    writes.writes = random_writes(seed + 8, 2 * static_cast<long>(writes.passes[0].pixels.size()), 1);

    ProfileRun saturate{"saturation"};
    {
        ProfilePass pass = random_profile_pass("gain 511 with offsets +511 and -512", 0, 72, 4, seed + 9, true);
        saturate.passes.push_back(pass);
        saturate.writes = {{0, gain_config_address(0, 0), 511}, {0, offset_config_address(0, 0), 511},
                           {0, gain_config_address(0, 1), 511}, {0, offset_config_address(0, 1), 512},
                           {0, gain_config_address(0, 2), 0},   {0, offset_config_address(0, 2), 1023},
                           {0, gain_config_address(0, 3), 300}, {0, offset_config_address(0, 3), 0}};
    }

    ProfileRun reset{"reset in mid-pass"};
    reset.gap_start = 0.1, reset.gap_stop = 0.3;
    reset.reset_at = 700;
    reset.passes.push_back(random_profile_pass("bank 1, dropped by the reset", 1, 128, 10, seed + 10, false));
    reset.passes.push_back(random_profile_pass("bank 1 after the reset", 1, 72, 10, seed + 11, true));
    reset.passes.push_back(random_profile_pass("bank 0 after the reset", 0, 72, 4, seed + 12, true));

    // E_g with g = dist_group AND the pass's two-set bit. pass_two_sets and
    // dist_group are random between pixels, and E_0 and E_1 differ almost
    // everywhere.
    ProfileRun sets{"two sets"};
    sets.gap_start = 0.1, sets.gap_stop = 0.3;
    sets.passes.push_back(two_set_pass("bank 0, two sets, every s pattern", 0, true, 72, 12, seed + 13, true));
    sets.passes.push_back(two_set_pass("bank 1, one set, g random", 1, false, 128, 6, seed + 14, false));
    sets.passes.push_back(two_set_pass("bank 1, two sets, reachable s", 1, true, 256, 4, seed + 15, false));
    sets.passes.push_back(two_set_pass("bank 0, one set, every s pattern", 0, false, 72, 8, seed + 16, true));
    sets.passes.push_back(two_set_pass("bank 0, two sets, L = 1", 0, true, 128, 1, seed + 17, false));

    // E_1 entries 0x100 and 0x300 of both banks are made to differ from E_0.
    ProfileRun clamp{"E_0 at the clamp"};
    clamp.gap_start = 0.1, clamp.gap_stop = 0.3;
    clamp.passes.push_back(clamp_pass("bank 1, two sets, s = +256 and -256", 1, 72, 6, seed + 18));
    clamp.passes.push_back(clamp_pass("bank 0, two sets, s = +256 and -256", 0, 128, 4, seed + 19));

    // Writes to E_0, E_1 and the contrast table of either bank, which must
    // pulse table_conflict for the latched bank only.
    ProfileRun set_writes{"writes to both sets during a pass"};
    set_writes.gap_start = 0.05, set_writes.gap_stop = 0.5;
    set_writes.passes.push_back(two_set_pass("bank 0 in use, two sets", 0, true, 128, 30, seed + 20, false));
    set_writes.passes.push_back(two_set_pass("bank 1 in use, one set", 1, false, 128, 30, seed + 21, false));
    set_writes.passes.push_back(two_set_pass("bank 1 in use, two sets", 1, true, 72, 30, seed + 22, false));
    {
        long pixels = 0;
        for (const ProfilePass& pass : set_writes.passes) pixels += static_cast<long>(pass.pixels.size());
        set_writes.writes = random_writes(seed + 23, pixels, kEdgeSets);
    }

    // A two-set pass is dropped after pixels that read E_1 have left. The first
    // clock after the reset writes E_1 of its bank and starts a one-set pass,
    // and a two-set pass on that bank follows. Bank 0 gets unit gains and zero
    // offsets first, so that v is the E entry itself, and a quarter of the
    // g = 1 pixels of the last pass read the entry that the write flips.
    ProfileRun set_reset{"two sets, reset in mid-pass"};
    set_reset.gap_start = 0.1, set_reset.gap_stop = 0.3;
    set_reset.passes.push_back(two_set_pass("bank 1, one set", 1, false, 72, 6, seed + 24, false));
    set_reset.passes.push_back(two_set_pass("bank 0, two sets, dropped by the reset", 0, true, 128, 10, seed + 25, false));
    set_reset.passes.push_back(two_set_pass("bank 1, one set after the reset", 1, false, 72, 10, seed + 26, true));
    set_reset.passes.push_back(two_set_pass("bank 0, two sets", 0, true, 128, 6, seed + 27, false));
    set_reset.reset_pass = 1;
    set_reset.reset_at = 700;
    set_reset.write_set = 1;
    set_reset.write_bank = 0;
    set_reset.write_entry = 40;
    {
        int group_pixels = 0;
        for (uint16_t& pixel : set_reset.passes[3].pixels)
            if (pixel >> 12 & 1 && group_pixels++ % 4 == 0)
                pixel = static_cast<uint16_t>((pixel & ~0x3FF) | set_reset.write_entry);
        for (int region = 0; region < kRegions; ++region) {
            set_reset.writes.push_back({0, gain_config_address(0, region), 256});
            set_reset.writes.push_back({0, offset_config_address(0, region), 0});
        }
    }

    // PASS END
    // Writes at set clocks from the last pixel of each pass, with dist_valid
    // held low around it in the second pass and the last three passes back to
    // back. The last pass ends the run, and its bank is written 200 and 600
    // clocks after its last pixel.
    ProfileRun ends{"pass end"};
    ends.gap_start = 0.1, ends.gap_stop = 0.3;
    {
        Random draw(seed + 28);
        auto end_pass = [&](const std::string& label, int bank, int lane_width, int length, int hold_before,
                            int hold_after, const std::vector<std::pair<int, uint16_t>>& end_writes) {
            ProfilePass pass = random_profile_pass(label, bank, lane_width, length, draw.next(), false);
            pass.timed_end = true;
            pass.hold_before_last = hold_before;
            pass.hold_after = hold_after;
            for (const auto& [offset, address] : end_writes)
                pass.end_writes.push_back(EndWrite{offset, address, static_cast<uint32_t>(draw.next())});
            ends.passes.push_back(pass);
        };
        auto edge = [&](int set, int bank) { return edge_config_address(set, bank, draw.below(1024)); };
        end_pass("bank 1, writes at the last pixel and after it", 1, 72, 3, 0, 40,
                 {{0, edge(0, 1)}, {1, offset_config_address(1, 2)}, {2, edge(1, 1)}, {3, gain_config_address(1, 0)},
                  {20, edge(0, 1)}, {30, edge(0, 0)}});
        end_pass("bank 0, dist_valid low 6 clocks before the last pixel and 4 after it", 0, 128, 1, 6, 4,
                 {{-6, edge(0, 0)}, {-1, edge(1, 0)}, {0, edge(0, 1)}, {1, gain_config_address(0, 3)},
                  {2, edge(0, 0)}, {3, edge(1, 0)}});
        end_pass("bank 1, a bank 0 pass back to back after it", 1, 256, 2, 2, 0,
                 {{-2, edge(0, 1)}, {0, edge(1, 0)}, {1, edge(0, 1)}, {2, edge(1, 1)}, {3, edge(0, 0)}});
        end_pass("bank 0, a bank 1 pass back to back after it", 0, 72, 6, 0, 0,
                 {{1, edge(0, 1)}, {2, edge(1, 1)}, {3, offset_config_address(0, 1)}});
        end_pass("bank 1, last pass, written long after it", 1, 72, 1, 0, -1,
                 {{1, edge(1, 1)}, {2, edge(0, 1)}, {3, edge(0, 0)}, {200, edge(1, 1)}, {600, gain_config_address(1, 1)}});
    }

    for (ProfileRun* run : {&banks, &writes, &saturate, &reset, &sets, &clamp, &set_writes, &set_reset, &ends}) {
        if (!tb::selected(options, run->name)) continue;
        if (run == &clamp)
            for (int bank = 0; bank < 2; ++bank)
                for (int entry : {0x100, 0x300})
                    clamp.writes.push_back(TimedWrite{0, edge_config_address(1, bank, entry),
                                                      bench.tables().edge[bank][entry] ^ 0xA5u});
        bench.run(*run, outcomes, plant);
        plant = false;
    }
    bench.save_coverage();
    for (Outcome& outcome : outcomes)
        tally.record("profile " + outcome.name, outcome.mismatches.clean(),
                     outcome.mismatches.clean() ? outcome.detail : outcome.mismatches.summary());
}

// BLUR UNIT
struct BlurPass {
    std::string label;
    int width = 2048;            // S
    int length = 1;
    std::array<uint16_t, 5> cv{{1024, 0, 0, 0, 0}};
    std::array<uint16_t, 5> ch{{1024, 0, 0, 0, 0}};
    Plane<uint8_t> v;            // rows -4 .. L + 3, W + 8 columns from column -4
};

BlurPass blur_pass(const std::string& label, int width, int length, const std::array<uint16_t, 5>& cv,
                   const std::array<uint16_t, 5>& ch, uint64_t seed, int style) {
    BlurPass pass;
    pass.label = label;
    pass.width = width;
    pass.length = length;
    pass.cv = cv;
    pass.ch = ch;
    const int lane_width = width / kLanes;
    pass.v = Plane<uint8_t>(-kBlurRadius, -kBlurRadius, length + 2 * kBlurRadius, lane_width + 2 * kBlurRadius);
    Random random(seed);
    for (int y = pass.v.first_row(); y < pass.v.end_row(); ++y)
        for (int x = pass.v.first_column(); x < pass.v.end_column(); ++x) {
            int value = random.below(256);
            if (style == 1) value = 255;
            if (style == 2) value = ((x * 7 + y * 13) & 0xFF) ^ (random.below(8) == 0 ? 0x80 : 0);
            pass.v(y, x) = static_cast<uint8_t>(value);
        }
    return pass;
}

std::array<uint16_t, 5> random_kernel(Random& random) {
    std::array<uint16_t, 5> taps{};
    for (uint16_t& tap : taps) tap = static_cast<uint16_t>(random.below(2048));
    return taps;
}

// Random 11-bit taps saturate nearly every output, so these kernels keep a
// gain of exactly 1024 and the output follows v.
std::array<uint16_t, 5> unity_kernel(Random& random) {
    std::array<uint16_t, 5> taps{};
    int side = 0;
    for (int k = 1; k < 5; ++k) {
        taps[k] = static_cast<uint16_t>(random.below(129));
        side += taps[k];
    }
    taps[0] = static_cast<uint16_t>(1024 - 2 * side);
    return taps;
}

std::vector<Outcome> run_blur(const std::string& name, const std::vector<BlurPass>& passes, uint64_t seed,
                              double gap_start, double gap_stop, bool plant_expected, long reset_at) {
    VerilatedContext context;
    context.fatalOnError(false);
    Vblur_unit dut(&context);
    Random random(seed);
    tb::Bursts gaps(seed + 1, gap_start, gap_stop);

    std::vector<Outcome> outcomes;
    std::vector<std::vector<uint16_t>> expected;
    for (const BlurPass& pass : passes) {
        outcomes.push_back(Outcome{name + ": " + pass.label, {}, ""});
        const int lane_width = pass.width / kLanes;
        const Plane<uint8_t> out =
            blur_horizontal(blur_vertical(pass.v, pass.cv, pass.length), pass.ch, 0, lane_width);
        std::vector<uint16_t> codes;
        for (int y = 0; y < out.rows(); ++y)
            for (int x = 0; x < out.columns(); ++x)
                codes.push_back(static_cast<uint16_t>(out(y, x) | (x == 0) << 8 | (x == 0 && y == 0) << 9));
        if (plant_expected && expected.empty()) codes[codes.size() / 3] ^= 4;
        expected.push_back(codes);
    }

    dut.clk = 0;
    dut.rst = 1;
    dut.prof_valid = 0;
    for (int k = 0; k < 4; ++k) tb::rising_edge(dut);
    dut.rst = 0;

    std::deque<bool> history(kBlurDepth + 1, false);
    size_t in_pass = 0, in_index = 0, out_pass = 0, out_index = 0;
    long idle = 0;
    bool first_after_reset = false;
    while (out_pass < passes.size() && idle < 5000) {
        // RESET
        // Pixels offered during the reset are dropped, and the next pass starts
        // in the first clock after it.
        if (in_pass == 0 && static_cast<long>(in_index) == reset_at) {
            outcomes[0].name += " (reset after " + std::to_string(in_index) + " pixels)";
            outcomes[0].detail = std::to_string(out_index) + " pixels";
            dut.rst = 1;
            for (int k = 0; k < 4; ++k) {
                dut.prof_valid = 1;
                dut.prof_pass_start = random.below(2);
                dut.prof_value = static_cast<uint8_t>(random.next());
                tb::settle(dut);
                if (k > 0 && dut.blur_valid) outcomes[0].mismatches.note("blur_valid during reset");
                tb::rising_edge(dut);
            }
            dut.rst = 0;
            std::fill(history.begin(), history.end(), false);
            in_pass = out_pass = 1;
            in_index = out_index = 0;
            first_after_reset = true;
        }

        bool valid = false;
        dut.pass_width64 = static_cast<uint8_t>(random.below(64));
        dut.pass_length = static_cast<uint16_t>(random.next());
        dut.pass_cv = random.next() & ((1ull << 55) - 1);
        dut.pass_ch = random.next() & ((1ull << 55) - 1);
        if (in_pass < passes.size() && (!gaps.next() || first_after_reset)) {
            const BlurPass& pass = passes[in_pass];
            const int columns = pass.v.columns();
            const int row = static_cast<int>(in_index / columns);
            const int column = static_cast<int>(in_index % columns);
            valid = true;
            dut.prof_value = pass.v.row_data(pass.v.first_row() + row)[column];
            dut.prof_row_start = column == 0;
            dut.prof_pass_start = in_index == 0;
            if (in_index == 0) {
                dut.pass_width64 = pass.width / 64;
                dut.pass_length = pass.length;
                dut.pass_cv = packed_kernel(pass.cv);
                dut.pass_ch = packed_kernel(pass.ch);
            }
            if (++in_index == static_cast<size_t>(columns) * pass.v.rows()) {
                ++in_pass;
                in_index = 0;
            }
        } else {
            dut.prof_value = static_cast<uint8_t>(random.next());
            dut.prof_row_start = random.below(2);
            dut.prof_pass_start = random.below(2);
        }
        first_after_reset = false;
        dut.prof_valid = valid;
        history.push_back(valid);
        history.pop_front();
        tb::settle(dut);

        if (dut.blur_valid) {
            idle = 0;
            Outcome& outcome = outcomes[out_pass];
            const int columns = passes[out_pass].width / kLanes;
            const uint16_t got = static_cast<uint16_t>(dut.blur_pixel | dut.blur_row_start << 8 |
                                                       dut.blur_pass_start << 9);
            const uint16_t want = expected[out_pass][out_index];
            const std::string where = "row " + std::to_string(out_index / columns) + " column " +
                                      std::to_string(out_index % columns);
            if (got != want)
                outcome.mismatches.note(where + " {pass, row, out} " + tb::hex(got) + " expected " + tb::hex(want));
            if (!history.front())
                outcome.mismatches.note(where + " without a pixel " + std::to_string(kBlurDepth) + " clocks before");
            if (++out_index == expected[out_pass].size()) {
                outcome.detail = std::to_string(out_index) + " pixels";
                ++out_pass;
                out_index = 0;
            }
        } else {
            ++idle;
        }
        tb::rising_edge(dut);
    }
    dut.prof_valid = 0;
    for (int k = 0; k < kTailClocks; ++k) {
        tb::settle(dut);
        if (dut.blur_valid) outcomes.back().mismatches.note("output after the last pixel");
        tb::rising_edge(dut);
    }
    for (size_t p = out_pass; p < outcomes.size(); ++p)
        outcomes[p].mismatches.note("stopped after " + std::to_string(p == out_pass ? out_index : 0) + " pixels");
    if (context.gotError()) outcomes.back().mismatches.note("simulation reported an error");
    tb::save_coverage(context);
    return outcomes;
}

void blur_cases(const tb::Options& options, tb::Tally& tally) {
    const uint64_t seed = options.seed * 53;
    Random random(seed);
    const std::array<uint16_t, 5> identity{{1024, 0, 0, 0, 0}};
    const std::array<uint16_t, 5> widest{{2047, 2047, 2047, 2047, 2047}};
    bool plant = options.plant == "expected";

    struct Run {
        std::string name;
        std::vector<BlurPass> passes;
        double gap_start, gap_stop;
        long reset_at;
    };
    std::vector<Run> runs;

    runs.push_back({"identity", {blur_pass("identity kernels, random v", 576, 6, identity, identity, seed + 1, 0),
                                 blur_pass("identity kernels at W = 256", 2048, 3, identity, identity, seed + 2, 2)},
                    0.1, 0.2, -1});
    runs.push_back({"random kernels",
                    {blur_pass("random kernels, random v", 1024, 10, random_kernel(random), random_kernel(random),
                               seed + 3, 0),
                     blur_pass("random kernels, pattern v", 2048, 5, random_kernel(random), random_kernel(random),
                               seed + 4, 2),
                     blur_pass("Gaussian kernels, L = 1", 576, 1, gauss_kernel(1.2), gauss_kernel(0.7), seed + 5, 0),
                     blur_pass("random kernels, W = 72", 576, 9, random_kernel(random), random_kernel(random),
                               seed + 6, 0)},
                    0.02, 0.5, -1});
    runs.push_back({"saturation",
                    {blur_pass("largest kernels, v = 255", 576, 4, widest, widest, seed + 7, 1),
                     blur_pass("largest vertical, identity horizontal", 1024, 4, widest, identity, seed + 8, 0),
                     blur_pass("identity vertical, largest horizontal", 576, 4, identity, widest, seed + 9, 0),
                     blur_pass("u saturated at 4095 only", 576, 3, {{400, 400, 0, 0, 0}}, {{100, 50, 0, 0, 0}},
                               seed + 10, 1)},
                    0.0, 1.0, -1});
    runs.push_back({"reset in mid-pass",
                    {blur_pass("random kernels, dropped by the reset", 1024, 12, random_kernel(random),
                               random_kernel(random), seed + 11, 0),
                     blur_pass("random kernels after the reset", 576, 6, random_kernel(random),
                               random_kernel(random), seed + 12, 0)},
                    0.1, 0.2, 1500});

    // LONGEST STRIPE
    // L = 65,535 puts the blur's row counts at the top of their range, where a
    // row end of L + 8 no longer fits 16 bits.
    Random longest(seed + 13);
    runs.push_back({"longest stripe",
                    {blur_pass("L = 65,535 at W = 72", 576, 65535, random_kernel(longest), random_kernel(longest),
                               seed + 14, 0),
                     blur_pass("L = 2 after it", 576, 2, random_kernel(longest), random_kernel(longest), seed + 15, 0)},
                    0.01, 0.5, -1});

    // UNITY GAIN
    Random unity(seed + 16);
    runs.push_back({"unity kernels",
                    {blur_pass("random unity-gain kernels, random v", 1024, 10, unity_kernel(unity),
                               unity_kernel(unity), seed + 17, 0),
                     blur_pass("random unity-gain kernels, pattern v", 576, 6, unity_kernel(unity),
                               unity_kernel(unity), seed + 18, 2)},
                    0.02, 0.5, -1});

    for (const Run& run : runs) {
        if (!tb::selected(options, run.name)) continue;
        for (Outcome& outcome : run_blur(run.name, run.passes, random.next(), run.gap_start, run.gap_stop, plant,
                                                  run.reset_at))
            tally.record("blur " + outcome.name, outcome.mismatches.clean(),
                         outcome.mismatches.clean() ? outcome.detail : outcome.mismatches.summary());
        plant = false;
    }
}

}  // namespace

int main(int argc, char** argv) {
    const tb::Options options = tb::parse_options(argc, argv);
    tb::Tally tally;
    try {
        profile_cases(options, tally);
        blur_cases(options, tally);
    } catch (const std::exception& error) {
        tally.record("testbench", false, error.what());
    }
    return tally.close();
}
