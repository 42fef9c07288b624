// Drifting clock generators
#pragma once

#include <cstdint>
#include <limits>
#include <random>
#include <string>

namespace top {

constexpr double kNever = std::numeric_limits<double>::infinity();

// Times are in ps as doubles, which stay exact to far below 1 fs over a
// whole run.
class Clock {
public:
    Clock() = default;
    Clock(const std::string& name, double megahertz, double ppm_limit, uint64_t seed)
        : name_(name), nominal_ps_(1e6 / megahertz), ppm_limit_(ppm_limit), random_(seed) {
        std::uniform_real_distribution<double> start(-ppm_limit, ppm_limit);
        ppm_ = start(random_);
        std::uniform_real_distribution<double> phase(0.0, nominal_ps_ / 2);
        next_ps_ = 1000.0 + phase(random_);
    }

    const std::string& name() const { return name_; }
    double next() const { return running_ ? next_ps_ : kNever; }
    bool level() const { return level_; }
    bool running() const { return running_; }
    double ppm() const { return ppm_; }
    uint64_t rises() const { return rises_; }
    double half_period() const { return nominal_ps_ * (1.0 + ppm_ * 1e-6) / 2; }

    // Toggle at the scheduled edge and schedule the next one.
    void toggle() {
        level_ = !level_;
        if (level_) rises_++;
        if (++edges_since_walk_ >= 2048) {
            edges_since_walk_ = 0;
            walk();
        }
        next_ps_ += half_period();
    }

    void stop() { running_ = false; }

    void start(double now_ps) {
        if (running_) return;
        running_ = true;
        next_ps_ = now_ps + half_period();
    }

    // Pin the frequency offset, for cases that need a known drift.
    void set_ppm(double ppm) { ppm_ = ppm; }

private:
    // random walk of the frequency offset inside its limit
    void walk() {
        std::normal_distribution<double> step(0.0, ppm_limit_ / 20 + 0.01);
        ppm_ += step(random_);
        if (ppm_ > ppm_limit_) ppm_ = 2 * ppm_limit_ - ppm_;
        if (ppm_ < -ppm_limit_) ppm_ = -2 * ppm_limit_ - ppm_;
    }

    std::string name_;
    double nominal_ps_ = 8000;
    double ppm_limit_ = 0;
    double ppm_ = 0;
    double next_ps_ = 0;
    bool level_ = false;
    bool running_ = true;
    uint64_t rises_ = 0;
    unsigned edges_since_walk_ = 0;
    std::mt19937_64 random_;
};

}  // namespace top
