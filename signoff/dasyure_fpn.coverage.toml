# Coverage exclusions of dasyure_fpn

[[coverage.exclude]]
module = "fpn_stream_in"
text = ["default: begin"]
reason = "recovery arm for the frame state's unused code 7: reset loads CLEAR and every arm of the case moves only between the seven named states, so no input sequence reaches it"

[[coverage.exclude]]
module = "fpn_drift"
text = ["default: begin"]
reason = "recovery arm for the drift phase's unused codes 5 to 7: reset loads WAIT and every arm of the case moves only between the five named phases, so no input sequence reaches it"
