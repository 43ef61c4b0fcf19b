// Scenario files: steps for the model and the testbench, and their assertions
#pragma once
#include <map>
#include <string>
#include <vector>

#include "qlb_model.h"

namespace qlb {

struct Step {
    enum Kind { Reg, Frame, End, Wait, ClockStop, ClockStart, Reset, Scan, ScanPass, Fill, Sequence, Expect } kind = Reg;
    int line = 0;
    uint32_t addr = 0, data = 0;      // Reg
    int port = 0;                     // Frame, End, ClockStop, ClockStart
    Bytes bytes;                      // Frame
    bool hold = false;                // Frame: its FCS is resolved by a later End
    RxError error = RxError::None;    // Frame
    int error_at = -1;                // Frame: byte that carries RX_ER, -1 for the middle one
    std::string label;                // Frame
    uint64_t count = 0;               // Wait cycles, Scan entries
    int slot = 0, records = 0, per_record = 0;   // Fill
    uint32_t first_seq = 0;                      // Fill, Sequence
    std::vector<std::string> words;   // Expect, as written
};

struct Scenario {
    std::string name;
    std::vector<Step> steps;
};

// throws std::runtime_error with the line number on a malformed file
Scenario read_scenario(const std::string& path);

// the frames a Fill step stands for, in order
std::vector<Bytes> fill_frames(const Step& step);
Bytes fill_cid(int index);

struct ScenarioResult {
    int passed = 0, failed = 0;
    std::vector<std::string> failures;
    std::map<std::string, int> frame_ids;   // label to model frame id
};

// standalone mode: the ideal order, then every assertion
ScenarioResult run_scenario(const Scenario& scenario, Model& model);

// names used in assertions
int drop_by_name(const std::string& name);
int status_by_name(const std::string& name);

}  // namespace qlb
