# Release 1.3 sources (ECO 2 copy), written by make compact-sources-record
4293fd20071d0be94049c0b200fc9eb7f3182548512041228d2f326ccb19737b  design.json
e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855  model/__init__.py
54f9f480454bd480d10f3e4d253a95fecc0b1547b1e22c7c79191769dde012f4  model/dpd_model.py
99357d517cec144de2e4fbb7cf2296739f50d5e976bfc4e6b8c51de1f08e3991  model/fp32.py
44421c97e4dd8359e8add11a867032c16b1cecfa7ac0e81ef70b828db7153c87  model/gen_cases.py
679e5ec31a3e07bffe8df4a41a3e1bc29e61a9b2578d1a3c9cf36d50889c18be  model/pa_loop.py
69b284f7474cdb73c837ca6108a253fc8cf09d530447bc5ebab216aff569838d  rtl/babbitt_dpd.sv
bb192cf7104385cf5dfe1a2756a0ebc3e5e27b0c76976333b4d249417413c677  rtl/clock_gate.sv
f45ca2fa0d12d8687b5bdc9284725596063f2811973a3667b17a4e97d33350c1  rtl/dpd_basis.sv
398892ec3b74d882fc3d0feefb5432be4d541bc6803f78877ccfb34e0d2e0c28  rtl/dpd_capture.sv
3426d12334f6be2f7b64459b49941e860c61b1f7e9e7a76cb0fd66aea956034c  rtl/dpd_cdc.sv
0a0b0c0bcef7d4065099875ac30fdffb680ff018c07c12bc7bddf19c95ec0f70  rtl/dpd_coef_out.sv
38c754529ac90299ce4d4ae0196222e6ed33b3ceee94e55a9e5da53780325857  rtl/dpd_fma.sv
a987e58399342b0191f913a4cc717326fa9012d7cef05826d0f16752aa456f63  rtl/dpd_int2fp.sv
ca0508bc82616c6e01a8848abcd758b33f61ec82398ebb42fe3a1f95469b4f81  rtl/dpd_lane.sv
43891c4c9281c9feaee7725e0f453cbfa0fe5b2d54b91f435b6ebedf934f30c7  rtl/dpd_ring.sv
15f9ff7a9febd1252005d99ebd1f552141ad3bd0b236e80f59d42100490d68a2  rtl/dpd_seq.sv
860fad87a4b7054231da6418adaf7d8f4bf4eabd4981ca1b8b93356ee880b337  rtl/dpd_solve.sv
66d2aa352838f6d3d7e3c7ab260c3815267270c24dff6b1da37a8cd59e3e54c5  rtl/dpd_solve_pkg.sv
7734b3e1cdd013857b5f2225abf639f4f87b36b5bdd05bd8107a85bb48374f3a  rtl/macros/fakeram7_128x64.sv
7d5e18ac60b972ad7681b1f1b75a7320a3e765b2ad8853b540c4d7f9243ef55e  rtl/macros/fakeram_256x128.sv
ae0a5cf6d417c69cf6dd6f8ea7c4ad8ea2d9fbb1a921deb7f415f059f3edf20a  rtl/macros/fakeram_256x64.sv
0fba34dab576c59b6c2932c34379aca287f354e70268c9dd9d2d1c1db1f8149a  rtl/reset_sync.sv
dce568f7dc437018f805688e4d294e59f8338e5fe69ef568087d6b530a1eca37  rtl/sram_128x64.sv
bc425df9ed03ec6583baac3bfa33dd502c5e0ab13be07273a35fdde4c1909dc9  rtl/sram_256x128.sv
d41a0cdb0401800b3ce8830dad40c3451d66088153f2216ded8486d66bfe703b  rtl/sram_256x64.sv
f97c903f6e384dbc3b1add35d8abd14aa05b3a7ded52cb3ebd1403076ea256d6  rtl/sync_2ff.sv
2f1fe791cfa569b5dc62c4ae98141e2e4197a3fae55bace3461e9bca4e0c3f19  tb/babbitt_dpd_tb.sv
8bade65bfe225cc06a4ab6c076dd91e872146739731c975f432e4fd5293dc1bf  tb/models/ICGx1_ASAP7_75t_R.sv
c77efc0fdbe37dd0058785c002f2cc9d357ce667e701ec09ccc29979763a7929  tb/unit/control.f
d4c058ee4af6c4f65da1b22575fd671ee05511f102128d8fa18108f2b3fb1372  tb/unit/dpd_cdc_tb.sv
c4e6f0d505b4fd707814fcf5d66b0c322dc6d4aaccde5b662b964b9d7f6e83a5  tb/unit/dpd_ring_tb.sv
fa310448cbc5375d32d265d19962dd3a3200aeac8b5e381e5d7220c442521585  tb/unit/dpd_seq_tb.sv
28014cd2914c5a4d575b03bd6d845fa6972da91698883397e9259fdd52433b30  tb/unit/front.f
8c51b8c3f653e8632b3a53fe2365fb893b5402b679211e09e15b3838c2fcf3d9  tb/unit/gen_solve_vectors.py
651134ca60b85abce6d0e76c86cfb2e6c899dfc2f341c3440e03f459946cd760  tb/unit/run_control.sh
71a8bf3e1409b0de428c29122e56474090c455c71b41ef96e21f3aed181b38d6  tb/unit/run_front.sh
9dd5bda010aef2da29b68b0b03193355ea88a33137f525a879930b29197816e5  tb/unit/run_solve.sh
76bad1596581e92deb932efe60ea1e68dbc9b85e4502ee85935664347a1da64d  tb/unit/solve.f
9c7e7946afece41e69d1bd5b384ec7a1718c5f183fe933afc112bdcc92f3ecfe  tb/unit/tb_basis.sv
a5689820fedefc03c77352a242b5bb3f8b27c6fbb577fc76d877c21266038567  tb/unit/tb_coef_out.sv
ca3cef8a7f344beeb74d3a8d286fef14d76a4b06214a0539eca3d7ee3f0d77a0  tb/unit/tb_fma.sv
d9c1072d675075890928f00b97341c76605047296edf84eb00bc89ba433800ed  tb/unit/tb_front.sv
da7ab8591b332241ec131e887573068f43637edc327ee966daefd66c129bf66a  tb/unit/tb_int2fp.sv
9a1f3ea51ec2ef352cb78795344a383e39a954d89baf952f814dc7660f35fb2a  tb/unit/tb_lane.sv
215b52d8399ed90ec98eb83a4129c470a51ddf21897a5781de2f5096f6916de1  tb/unit/tb_solve.sv
