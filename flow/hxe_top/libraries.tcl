set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
set face_views $::env(HXE_FACE_VIEWS)

# The slow corner comes first, so reports without -corner read SS. A stage
# may ask for the typical corner as well.
source $platform/liberty_suppressions.tcl
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT} {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $nldm/$lib
    }
  }
  read_liberty -corner $corner $face_views/hxe_face_${corner}.lib
}
