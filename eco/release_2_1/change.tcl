# release 2.1 on release 2.0
# Applied by flow/eco_metal.tcl with 'make grade-eco-metal' once release 2.0 has been rebuilt exactly. Each new cell takes the nearest free spare of its kind, and no cell is placed, moved or removed.

# launch only while psel is high
# _59467_ is the AND4 of the launch terms (request, ready, no request and no acknowledge in flight). Its output feeds only the launch gate and the held registers' data gates, so its request input moves to request AND psel.
# PSEL is taken after its input and hold buffers, where it already enters the slave's logic.
spare launch_select nand2
spare launch_request inv

connect launch_select A {pin _59467_/A}
connect launch_select B {pin hold8479/Y}
connect launch_request A {cell launch_select Y}
feed {_59467_/A} {cell launch_request Y}
