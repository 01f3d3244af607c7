#!/usr/bin/env python3
"""Copies an RTL folder and plants one fault in the copy, for showing that
the lockstep bench fails (or, for idle_data, passes) on it."""
import argparse
import shutil
import sys
from pathlib import Path

# file, text to find (exactly once), replacement
FAULTS = {
    # the inverse transform's output valid one cycle late
    'valid_delay': [
        ('fde.sv', '  logic        e_valid;\n', '  logic        e_valid;\n  logic        e_valid_early;\n'),
        ('fde.sv', '    .out_valid(e_valid),\n', '    .out_valid(e_valid_early),\n'),
        ('fde.sv', '\nendmodule', '\n  always_ff @(posedge clk) begin\n    e_valid <= e_valid_early;\n  end\n\nendmodule'),
    ],
    # soft_data inverted in every cycle without a transfer, which is no fault
    'idle_data': [
        ('fde.sv', '  logic run;\n', '  logic run;\n  logic [7:0] held_soft_data;\n'),
        ('fde.sv', '    .soft_data (soft_data)\n', '    .soft_data (held_soft_data)\n'),
        ('fde.sv', '\nendmodule', '\n  assign soft_data = soft_valid ? held_soft_data : ~held_soft_data;\n\nendmodule'),
    ],
    # release 1.2: the slicer's section stops one cycle early
    'slicer_section_short': [
        ('fde_slicer.sv', 'fde_section_gate #(.DEPTH(2)) u_section_gate', 'fde_section_gate #(.DEPTH(1)) u_section_gate'),
    ],
    # release 1.2: the inverse transform's last section stops one cycle early
    'inverse_section_short': [
        ('fde_fft_inv.sv', 'fde_section_gate #(.DEPTH(130)) u_stage1_gate', 'fde_section_gate #(.DEPTH(129)) u_stage1_gate'),
    ],
    # release 1.2: a ring access of the reference memory is no work for the estimator's section
    'reference_not_work': [
        ('fde_estimator.sv', '    .start      (dd_valid | ref_req),\n', '    .start      (dd_valid),\n'),
    ],
    # release 1.3: a delay memory writes its word at the even pointer, before the odd value is in
    'delay_word_early': [
        ('fde_fft_delay_ram.sv', 'wr_word_q    <= ~pointer_q[0] & (write_ahead | wr_valid_q);',
         'wr_word_q    <= pointer_q[0] & (write_ahead | wr_valid_q);'),
    ],
    # release 1.3: the weight banks are read at the odd position, so the even one takes the last word
    'weight_read_odd': [
        ('fde_weighting.sv', 'assign wb_rd_en = y_valid & ~position[0];', 'assign wb_rd_en = y_valid & position[0];'),
    ],
    # STATUS.late_block reads as set whenever overflow is set
    'status_bit': [
        ('fde_ring_node.sv', '{29\'d0, ref_overrun, late_block, overflow}',
         '{29\'d0, ref_overrun, late_block | overflow, overflow}'),
    ],
}




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--fault', choices=sorted(FAULTS), required=True)
    parser.add_argument('--rtl', type=Path, required=True)
    parser.add_argument('--out', type=Path, required=True)
    args = parser.parse_args()
    sources = sorted(args.rtl.glob('*.sv'))
    if not sources:
        sys.exit('plant_fault: no sources in {}'.format(args.rtl))
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for source in sources:
        shutil.copy(source, args.out / source.name)
    for name, old, new in FAULTS[args.fault]:
        path = args.out / name
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit('plant_fault: {!r} found {} times in {}'.format(old, text.count(old), path))
        path.write_text(text.replace(old, new))
    print('plant_fault: {} planted in {}'.format(args.fault, args.out))


if __name__ == '__main__':
    main()
