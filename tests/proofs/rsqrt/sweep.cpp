// Feeds r2 words FIRST to FIRST + COUNT - 1 to both copies and compares y1 word by word
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vrsqrt_pair.h"
#include "verilated.h"

int main(int argc, char** argv) {
  if (argc != 4) {
    std::fprintf(stderr, "usage: %s FIRST COUNT SAMPLES\n", argv[0]);
    return 2;
  }
  const uint64_t first = std::strtoull(argv[1], nullptr, 0);
  const uint64_t count = std::strtoull(argv[2], nullptr, 0);
  std::FILE* samples = std::fopen(argv[3], "w");
  if (!samples) {
    std::perror(argv[3]);
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vrsqrt_pair>(context.get());

  // y1 holds the word of STAGES - 1 iterations back after each rising edge.
  const uint64_t stages = 11;
  const uint64_t sample_stride = 1048573;
  uint64_t compared = 0;
  uint64_t differences = 0;

  for (uint64_t step = 0; step < count + stages - 1; step++) {
    top->r2 = static_cast<uint32_t>((first + (step < count ? step : 0)) & 0x7FFFFFFF);
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();

    if (step + 1 < stages)
      continue;
    const uint64_t word = first + step - (stages - 1);
    compared++;
    if (top->y1_original != top->y1_mutant) {
      differences++;
      if (differences <= 16)
        std::printf("difference r2 0x%08llx original 0x%08x mutant 0x%08x\n",
                    static_cast<unsigned long long>(word), top->y1_original, top->y1_mutant);
    }
    if (word % sample_stride == 0)
      std::fprintf(samples, "%08llx %08x\n", static_cast<unsigned long long>(word), top->y1_original);
  }

  std::fclose(samples);
  top->final();
  std::printf("words %llu differences %llu\n", static_cast<unsigned long long>(compared),
              static_cast<unsigned long long>(differences));
  return 0;
}
