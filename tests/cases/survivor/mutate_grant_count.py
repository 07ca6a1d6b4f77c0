#!/usr/bin/env python3
import argparse
import os
import sys

# the grant collection of the store as the RTL has it
ORIGINAL = """\
  always_ff @(posedge clk) begin
    if (advance) begin
      if (q_cont == CONT_G) begin
        ctx_grant_count <= g_count;
        ctx_grant_word <= g_word0;
        ctx_grant_length8 <= q_g_length8;
      end else if (c_grant) begin
        ctx_grant_count <= ctx_grant_count + 2'(q_c_end);
        if (ctx_grant_count == 2'd0) begin
          ctx_grant_word <= word[0];
        end
      end
    end
  end
"""

# The comparison is held only where it steers ctx_grant_count, as the mutant draws it, so the
# count gets a block of its own and the word and length keep the comparison.
MUTATED = """\
  always_ff @(posedge clk) begin
    if (advance) begin
      if ({held}) begin
        ctx_grant_count <= g_count;
      end else if (c_grant) begin
        ctx_grant_count <= ctx_grant_count + 2'(q_c_end);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (q_cont == CONT_G) begin
        ctx_grant_word <= g_word0;
        ctx_grant_length8 <= q_g_length8;
      end else if (c_grant) begin
        if (ctx_grant_count == 2'd0) begin
          ctx_grant_word <= word[0];
        end
      end
    end
  end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--held", choices=("0", "1"), required=True)
    args = parser.parse_args()

    text = open(args.source).read()
    found = text.count(ORIGINAL)
    if found != 1:
        sys.exit(f"mutate_grant_count: the grant count block occurs {found} times in {args.source}, expected once")
    text = text.replace(ORIGINAL, MUTATED.format(held=f"1'b{args.held}"))
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    open(args.output, "w").write(text)
    print(f"mutate_grant_count: 'q_cont == CONT_G' held at {args.held} for ctx_grant_count in {args.output}")


if __name__ == "__main__":
    main()
