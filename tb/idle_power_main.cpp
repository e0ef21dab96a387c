// =============================================================================
// idle_power_main.cpp : bench run recording one marked window's activity
// =============================================================================

#include "Vecho_synth_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <fcntl.h>
#include <unistd.h>

#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

namespace {

std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string prefix = name + "=";
    const std::string match = context.commandArgsPlusMatch(prefix.c_str());
    if (match.rfind("+" + prefix, 0) != 0) return "";
    return match.substr(prefix.size() + 1);
}

// Bench output
class Console {
  public:
    explicit Console(const std::string& path) {
        const int file = ::open(path.c_str(), O_CREAT | O_WRONLY | O_TRUNC, 0644);
        if (file < 0) return;
        std::fflush(stdout);
        ::dup2(file, STDOUT_FILENO);
        ::close(file);
        reader_ = ::open(path.c_str(), O_RDONLY);
    }

    bool ready() const { return reader_ >= 0; }

    // Complete lines written since the last call
    std::string take_lines() {
        std::fflush(stdout);
        char chunk[4096];
        ssize_t count;
        while ((count = ::read(reader_, chunk, sizeof chunk)) > 0) pending_.append(chunk, count);
        const std::size_t end = pending_.rfind('\n');
        if (end == std::string::npos) return "";
        std::string lines = pending_.substr(0, end + 1);
        pending_.erase(0, end + 1);
        return lines;
    }

  private:
    int reader_ = -1;
    std::string pending_;
};

bool has_line(const std::string& lines, const std::string& start) {
    std::size_t position = 0;
    while (position < lines.size()) {
        if (lines.compare(position, start.size(), start) == 0) return true;
        position = lines.find('\n', position);
        if (position == std::string::npos) break;
        position++;
    }
    return false;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    const std::string window = plusarg(*context, "window");
    const std::string activity_path = plusarg(*context, "activity");
    const std::string log_path = plusarg(*context, "log");
    if (window.empty() || activity_path.empty() || log_path.empty()) {
        std::fprintf(stderr, "usage: %s +window=NAME +activity=FILE +log=FILE [bench plusargs]\n", argv[0]);
        return 2;
    }

    // The bench marks its windows only in its printed figures, so its output
    // goes to a file that is read back after every time step to open and
    // close the activity record at the marked times.
    Console console(log_path);
    if (!console.ready()) {
        std::fprintf(stderr, "cannot write %s\n", log_path.c_str());
        return 2;
    }
    const std::string start_mark = "FIGURE " + window + "_start_ns ";
    const std::string end_mark = "FIGURE " + window + "_end_ns ";

    auto bench = std::make_unique<Vecho_synth_tb>(context.get());
    auto activity = std::make_unique<VerilatedSaifC>();
    bench->trace(activity.get(), 99);

    // Times in the record count from the window's start, because the SAIF
    // writer takes its duration from time zero.
    bool recording = false;
    bool recorded = false;
    uint64_t window_start = 0;
    uint64_t window_end = 0;

    while (!context->gotFinish()) {
        bench->eval();

        const std::string lines = console.take_lines();
        if (!recording && !recorded && has_line(lines, start_mark)) {
            activity->open(activity_path.c_str());
            window_start = context->time();
            recording = true;
        }
        if (recording) activity->dump(context->time() - window_start);
        if (recording && has_line(lines, end_mark)) {
            window_end = context->time();
            activity->close();
            recording = false;
            recorded = true;
        }

        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    console.take_lines();

    if (!recorded) {
        if (recording) activity->close();
        std::fprintf(stderr, "window %s was not %s\n", window.c_str(), recording ? "closed" : "opened");
        return 1;
    }
    std::fprintf(stderr, "WINDOW %s %llu %llu\n", window.c_str(),
                 static_cast<unsigned long long>(window_start),
                 static_cast<unsigned long long>(window_end));
    return 0;
}
