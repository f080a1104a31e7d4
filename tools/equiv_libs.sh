# Slow-corner Liberty of the cells, pads and SRAMs for the equivalence checker, copied into
# WORK/in: sets libs (the kit's files) and liblist (the job file's list).
equiv_libraries() {
    libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
    for macro in ${SRAM_MASTERS:-RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}; do
        libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
    done
    liblist=""
    for lib in $libs; do
        cp "$lib" "$1/in/"
        liblist="$liblist, 'in/$(basename "$lib")'"
    done
    liblist=${liblist#, }
    # eqcheck takes a pad cell as a black box, so the held scan_en and test_mode would not reach
    # the core through their input pads. The run-time copy drops that mark, and the pads are read
    # by their Liberty functions (p2c = pad, pad = c2p).
    sed -i '/pad_cell : true;/d' "$1"/in/sg13g2_io_*.lib
}
