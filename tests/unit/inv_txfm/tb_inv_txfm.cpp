// inv_txfm unit testbench
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <utility>
#include <vector>

#include "Vinv_txfm.h"
#include "verilated.h"

struct Beat {
  int valid;
  unsigned tag;
  int lane[4];
};

static std::vector<Beat> load(const std::string& path) {
  std::vector<Beat> beats;
  std::ifstream file(path);
  if (!file) {
    std::fprintf(stderr, "error: cannot open %s\n", path.c_str());
    std::exit(2);
  }
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    Beat b;
    fields >> b.valid >> b.tag >> b.lane[0] >> b.lane[1] >> b.lane[2] >> b.lane[3];
    beats.push_back(b);
  }
  return beats;
}

// pipeline resets as first cycle and length
static std::vector<std::pair<long, long>> load_resets(const std::string& path) {
  std::vector<std::pair<long, long>> resets;
  std::ifstream file(path);
  if (!file) {
    std::fprintf(stderr, "error: cannot open %s\n", path.c_str());
    std::exit(2);
  }
  long first;
  long length;
  while (file >> first >> length) {
    resets.emplace_back(first, length);
  }
  return resets;
}

static bool in_reset(const std::vector<std::pair<long, long>>& resets, long cycle) {
  for (const auto& r : resets) {
    if (cycle >= r.first && cycle < r.first + r.second) {
      return true;
    }
  }
  return false;
}

static unsigned long long pack(const int lane[4]) {
  unsigned long long word = 0;
  for (int k = 3; k >= 0; k--) {
    word = (word << 16) | (static_cast<unsigned>(lane[k]) & 0xFFFFu);
  }
  return word;
}

static int lane_of(unsigned long long word, int k) {
  return static_cast<short>((word >> (16 * k)) & 0xFFFFu);
}

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s vector_dir\n", argv[0]);
    return 2;
  }
  const std::string dir = argv[1];
  std::vector<Beat> stimulus = load(dir + "/stimulus.txt");
  std::vector<Beat> expected = load(dir + "/expected.txt");
  std::vector<std::pair<long, long>> resets = load_resets(dir + "/reset.txt");
  if (stimulus.empty() || stimulus.size() != expected.size()) {
    std::fprintf(stderr, "error: vector files missing or of different length\n");
    return 2;
  }

  Verilated::commandArgs(argc, argv);
  Vinv_txfm top;
  long errors = 0;
  long checked = 0;
  long reset_cycles = 0;
  unsigned previous_pre_tag = 0;
  int previous_pre_valid = 0;

  // reset
  top.rst_n = 0;
  top.scan_en = 0;
  top.q_valid = 0;
  for (int i = 0; i < 8; i++) {
    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
  }
  top.rst_n = 1;

  for (size_t cycle = 0; cycle < stimulus.size(); cycle++) {
    const Beat& in = stimulus[cycle];
    const Beat& want = expected[cycle];
    const bool reset = in_reset(resets, static_cast<long>(cycle));
    if (reset) {
      reset_cycles++;
    }
    if (reset && !in_reset(resets, static_cast<long>(cycle) - 1)) {
      std::printf("cycle %zu, pipeline reset\n", cycle);
    }
    top.rst_n = !reset;
    top.q_valid = in.valid;
    top.q_tag = in.tag;
    top.q_dequant = pack(in.lane);
    top.clk = 0;
    top.eval();

    // compare the return stream of this cycle
    int got_valid = top.res_valid;
    bool bad = got_valid != (want.valid != 0);
    if (want.valid && !bad) {
      bad = top.res_tag != want.tag;
      for (int k = 0; k < 4; k++) {
        bad = bad || lane_of(top.res, k) != want.lane[k];
      }
      checked++;
    }
    bad = bad || previous_pre_valid != got_valid;
    bad = bad || (got_valid && previous_pre_tag != top.res_tag);
    if (bad) {
      if (errors < 20) {
        std::printf("mismatch at cycle %zu: valid %d/%d tag %06x/%06x res", cycle, got_valid,
                    want.valid, static_cast<unsigned>(top.res_tag), want.tag);
        for (int k = 0; k < 4; k++) {
          std::printf(" %d/%d", lane_of(top.res, k), want.lane[k]);
        }
        std::printf(" pre %d/%06x\n", previous_pre_valid, previous_pre_tag);
      }
      errors++;
    }
    // A reset in this cycle cancels the beat announced for the next.
    previous_pre_valid = top.ret_pre_valid && !reset;
    previous_pre_tag = top.ret_pre_tag;

    top.clk = 1;
    top.eval();
    if (cycle % 5000 == 0) {
      std::printf("cycle %zu, %ld beats checked, %ld errors\n", cycle, checked, errors);
      std::fflush(stdout);
    }
  }
  top.final();

  if (checked == 0) {
    std::printf("FAIL: no residual beats checked\n");
    return 1;
  }
  if (errors) {
    std::printf("FAIL: %ld mismatching cycles, %ld beats checked\n", errors, checked);
    return 1;
  }
  std::printf("PASS: %ld residual beats over %zu cycles match the model in value and timing, "
              "with %zu pipeline resets over %ld cycles\n",
              checked, stimulus.size(), resets.size(), reset_cycles);
  return 0;
}
