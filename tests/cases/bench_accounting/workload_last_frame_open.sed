s/^    expect_errors("workload");$/    expect_errors("workload"); send_frame(s, IMAGE_RANDOM); wait_accepted(frames_accepted + 1);/
